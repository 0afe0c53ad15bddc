First clock tree
================

The first clock tree run (cts-1) took the scan-inserted placement of
place-5, before the drop-counter split, through clock tree synthesis and
into setup and hold repair at the slow and fast corners together. It was
stopped during the first setup repair, and no database after repair was
kept.

What the tool reported
----------------------

The tree builder split ``clk_core`` into a net of 720 clock-gate sinks and
one of 4,990 register sinks, and built 720 gated nets of up to 33 sinks
each (one per drop counter, profile word and countdown)::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 720 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 4990 sinks.
    [INFO CTS-0010]  Clock net "u_stats.g_space\[1\].g_entry\[9\].gated_clock" has 33 sinks.

With the tree built and the port budgets moved to the mean clock arrival:

============================  ===========
Figure                        cts-1
============================  ===========
setup WNS, SS                 -195.2 ps
setup TNS, SS                 -440,755 ps
hold WNS, SS                  -53.9 ps
hold WNS, TT                  -44.9 ps
hold WNS, FF                  -45.5 ps
============================  ===========

The first repair pass started from -151.5 ps over 8,519 endpoints, the worst
at the enable pin of a drop counter's clock gate::

    0* | ... | -151.458 | -59807.4 | -440467.7 | 8519 | u_stats.g_space\[1\].g_entry\[54\].u_gate.u_gate/ENA

Diagnosis
---------

A clock gate's enable is checked against the clock at the gate, which the
tree delivers earlier than at the flip-flops below it. The drop counters'
enables are decoded from the one-hot increment register in the same cycle,
so they lose the insertion delay of the gated branch. The repair made no
progress on them in the time it had.

Second clock tree
-----------------

cts-2 built the tree on place-7, whose drop counters are split into groups,
with the stages of 4ee07dd. The tree itself came out balanced, and the
registers on port paths lie within the sign-off bound of the mean arrival
(30 ps)::

    slow  clk_core 15790 registers, arrival 305.7 to 351.4 ps, mean 326.7 ps, worst slew 85.8 ps
    slow  clk_core port register furthest from the mean: +24.7 ps (eenq[12])
    slow  clk_core register file clock pins: +24.4 to +36.4 ps from the mean
    slow  clk_csr  83 registers, arrival 76.2 to 79.4 ps, mean 77.7 ps, worst slew 16.5 ps

Before repair setup was -88.2 ps at SS and hold -64.7 ps at SS and -49.6 ps
at FF. Setup repair at the slow and fast corners together brought the worst
setup slack to +1.4 ps, with the egress limit path worst, and a warning that
78 endpoints were left inside the repair margin::

    final | 0 | 609 | 2 | 0 | 10 | +0.0% | 1.429 | 0.0 | 0.0 | 78 | u_egr_adm.shared_room[19]/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 10153 endpoints with hold violations.

The drop counters' clock-gate enables are no longer among the worst
endpoints. Hold repair on 10,153 endpoints was still running when this
record was written, so no figure after it is given here.

Not done
--------

The worst clock slew at SS (85.8 ps) is above the 60 ps that sign-off
allows at the typical corner, which has not been measured. The macros'
clock pins arrive 24 to 36 ps after the mean. Routing and everything after
it have not run.

Third clock tree
----------------

cts-3 reran the stage on place-7 with the leaf nets split for slew
(ca3ae55). A leaf buffer whose flops spread too far for a 60 ps edge gets a
copy on the same parent, and the copy takes the half of the flops to its
east or north, so both halves keep one leaf level of latency. 19 leaf nets
were split. The report of the stage gives::

    before repair:
    slow     setup WNS   -92.5 ps, TNS -121903.6 ps, hold WNS  -64.7 ps
    fast     setup WNS   236.3 ps, TNS       0.0 ps, hold WNS  -49.6 ps
    after repair:
    slow     setup WNS     0.0 ps, TNS       0.0 ps, hold WNS  -15.2 ps
    fast     setup WNS   296.0 ps, TNS       0.0 ps, hold WNS  -26.4 ps
    slow     clk_core 15790 registers, arrival 304.5 to 349.3 ps, mean 324.9 ps, worst slew 58.9 ps
    slow     clk_core port register furthest from the mean: +24.4 ps (ienq[17]$_DFF_P_)
    slow     clk_core register file clock pins: +25.5 to +37.5 ps from the mean
    standard cells: 93559, cell area: 14757.1 um2, utilization with taps and macros: 63.3%

The worst clock slew at SS fell from 85.8 to 58.9 ps. Hold repair inserted
1,498 buffers and then stopped with RSZ-0064, leaving the descriptor input
registers about 26 ps short at FF::

    final |       0 |    1498 |            0 |    +4.6% | -26.871 | -2750.446 | eenq[13]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The input delay counts from the mean arrival, which OpenSTA places at the
clock pin of one register behind a clock gate. At FF that register is
reached early (170 ps with the early derate), while the port registers sit
behind four of the tree's delay buffers and are reached late (226 ps with
the late derate), so each descriptor input needs about 70 ps of delay. A
second hold repair on the saved database, in a session of its own, reached
+15.0 ps at both corners with 2,815 more buffers, so the routing stage's own
hold repair after global routing is expected to close it.

Clock tree of the one-row floorplan
-----------------------------------

cts-4 ran the clock tree stage of ca3ae55, unchanged, on place-8. 68 leaf
nets were split for slew (19 in cts-3). The tree spreads wider than on
place-7, because the register files' channels now lie in four places along
the north edge, but the port registers stay well inside the sign-off bound::

    after repair:
    slow     setup WNS    -3.1 ps, TNS      -7.0 ps, hold WNS   -7.5 ps
    fast     setup WNS   265.6 ps, TNS       0.0 ps, hold WNS  -16.5 ps
    slow     clk_core 15790 registers, arrival 275.3 to 351.6 ps, mean 311.9 ps, worst slew 65.6 ps
    slow     clk_core port register furthest from the mean: +14.2 ps (cnm_rec[17]$_SDFF_PN0_)
    slow     clk_core register file clock pins: +31.6 to +43.7 ps from the mean
    standard cells: 94424, cell area: 14868.0 um2, utilization with taps and macros: 63.7%

Before repair, setup missed by 258.8 ps at SS. Repair brought it to
-3.1 ps with 932 resized cells. Hold repair again stopped with RSZ-0064,
at -16.5 ps at FF. The database holds 10,841 hold buffers (an earlier
version of this record gave 1,524, the count of one line of the log). The worst clock slew at SS rose to
65.6 ps against the 60 ps that sign-off allows at the typical corner, which
the stage does not report.

Scan chains by clock leaf
-------------------------

cts-5 ran the clock tree stage of 98c2c1e on place-8. The tree is the same
as cts-4's up to the split leaf nets. The chains are then ordered by clock
leaf (``scan_restitch.tcl``), and hold is repaired to 5 ps beyond the
constraints instead of 15 (route-7 in ``route.rst`` gives the cause)::

    scan flops reordered: 15873 in 17 chains, buffers removed: 0
    hops between clock nets: 12959 before, 6676 after
    chain wire between flops: 25582 um before, 54942 um after
    after repair:
    slow     setup WNS    -4.4 ps, TNS      -8.2 ps, hold WNS    9.9 ps
    fast     setup WNS   264.3 ps, TNS       0.0 ps, hold WNS    1.9 ps
    standard cells: 86886, cell area: 14319.4 um2, utilization with taps and macros: 61.6%

=====================  ===========  ===========
Figure                 cts-4        cts-5
=====================  ===========  ===========
hold buffers           10,841       3,291
standard cells         94,424       86,886
cell area (um2)        14,868       14,319
utilization            63.7%        61.6%
setup at SS            -3.1 ps      -4.4 ps
hold at FF             -16.5 ps     +1.9 ps
worst clock slew (SS)  65.6 ps      65.6 ps
=====================  ===========  ===========

Hold repair now ends without RSZ-0064 and meets hold at both corners. A
scan shift through all 17 chains of the reordered tree database (before
repair) passed, with the new order from ``scan_chains_cts.txt``.

cts-6: the tree on place-9
--------------------------

cts-6 ran the clock tree stage of 1165ff9 on place-9, with the wire values
fitted to extraction (``place.rst``). The tree stage now splits 148 leaf
nets for slew (68 in cts-4 and cts-5), because the fitted clock wire on M5
has 28 ohm per um against the 19 that the stage read before. Its timing
before and after repair, with placement estimates::

    before repair:
    slow     setup WNS  -245.7 ps, TNS  -54833.6 ps, hold WNS  -61.1 ps
    slow     clk_core 15790 registers, arrival 310.6 to 384.2 ps, mean 349.7 ps, worst slew 80.3 ps
    after repair:
    slow     setup WNS    -5.9 ps, TNS     -10.4 ps, hold WNS    8.8 ps
    fast     setup WNS   267.8 ps, TNS       0.0 ps, hold WNS   -7.1 ps
    standard cells: 89441, cell area: 14598.4 um2, utilization with taps and macros: 62.7%

Hold repair ended at +5.0 ps with 910 buffers, but read -7.1 ps at FF after
legalization, as in route-9's global route stage, where +3.0 ps became
-13.2 ps. At TT, 18 register clock pins are over 55 ps on six leaf nets of
drop-counter clock gates that spread over 55 to 76 um (worst 73.1 ps), so
the global route stage now splits every leaf net still over the tree
stage's limit once more before routing. The change to ``split_clock_nets``
that allows a second split only renames a copy whose name is taken, which
the tree stage never meets, so cts-6 was marked done for that commit with
``make -t`` rather than run again.

=====================  ===========  ===========
Figure                 cts-5        cts-6
=====================  ===========  ===========
leaf nets split        68           148
standard cells         86,886       89,441
cell area (um2)        14,319       14,598
utilization            61.6%        62.7%
setup at SS            -4.4 ps      -5.9 ps
hold at FF             +1.9 ps      -7.1 ps
worst clock slew (SS)  65.6 ps      77.9 ps
chain wire (um)        54,942       53,801
=====================  ===========  ===========

cts-7: the tree on place-10
---------------------------

cts-7 is the clock tree stage of ``make signoff`` at 894b199 in a fresh
clone, on place-10 (``place.rst``). It split 108 leaf nets for slew
(cts-6: 148)::

    before repair:
    slow     setup WNS  -211.0 ps, TNS  -92241.1 ps, hold WNS  -56.6 ps
    slow     clk_core 15790 registers, arrival 299.2 to 371.7 ps, mean 340.8 ps, worst slew 69.5 ps
    after repair:
    slow     setup WNS   -14.1 ps, TNS   -1073.4 ps, hold WNS    6.5 ps
    fast     setup WNS   247.9 ps, TNS       0.0 ps, hold WNS   -6.4 ps
    slow     clk_core 15790 registers, arrival 297.3 to 368.4 ps, mean 338.6 ps, worst slew 62.4 ps
    standard cells: 89806, cell area: 14619.6 um2, utilization with taps and macros: 62.7%

The worst clock slew at SS fell from 77.9 ps (cts-6) to 62.4 ps, and the
port registers lie within 15.1 ps of the mean at SS.

Clock gate copies before the tree (cts-11 to cts-13, trials)
-------------------------------------------------------------

Each of the 256 drop-counter entry gates drives 33 flops that the placer
spreads bit-sliced over about 80 x 47 um, and the tree builder hangs a
two-level tree of its own under each of them. Those leaves are the slow
clock pins that eco-20 splits on the routed database. The trials copy each
clock gate before the tree, once per group of its flops: the flops are
bisected at the median of the longer side until every group fits a square
of the limit, and every group but the one nearest the gate gets a copy of
the gate at its centre, on the gate's clock, enable and test-enable nets.
The copies are legalized, and the stage then runs as committed (tree,
register file buffers, split, chain order, then the repair session).

All three ran on the placement of signoff-21's clean checkout (place-13,
0f74e37) at 4 threads, beside it. cts-10 is that run's own tree stage.
Clock slew at TT is the placement estimate at the typical corner (the
routed leaves read about 1.4 times more: 60.7 ps here, 83.0 ps after
route-14's detailed route on the same flow). Overflow and markers are
``scripts/route_trial.tcl`` on the tree's repaired database::

    Figure                    cts-10     cts-11 (20 um)  cts-12 (30 um)  cts-13 (60 um)
    gates copied              none       303             269             252
    copies                    none       3,122           1,787           296
    clock gates in all        688        3,810           2,475           984
    clock buffers             3,633      n/a             8,865           4,072
    clock buffer area (um2)   1,003.1    n/a             2,649.4         1,169.1
    share of cell area        6.9%       n/a             15.6%           7.9%
    widest leaf (um, HPWL)    87.9       n/a             not measured    95.1
    worst clock slew, TT      60.7 ps    n/a             37.2 ps         54.7 ps
    pins over 60 ps, TT       1          n/a             0               0
    setup at SS after repair  -10.6 ps   n/a             -112.1 ps       -12.2 ps
    hold at FF after repair   +0.4 ps    n/a             +2.0 ps         +2.6 ps
    trial route overflow      408        n/a             2,653           433
    trial route markers       125        n/a             1,651           371

cts-11 stopped in the tree stage's legalization (DPL-0036) after the
builder had placed its buffers under 3,810 gates. cts-12 brought every leaf
under 40 ps, but the builder still gave each of the 1,787 copies a buffer
level of its own (5,232 more clock buffers), the enable nets of the copies
reach over the counters (setup -112.1 ps after repair, TNS -39.4 ns), and
the trial route read 1,651 markers, 381 of them in one 20 um bin of the
egress counters. cts-13's 296 copies left the builder's leaves as wide as
before (95.1 um), so the slew estimate fell by 6 ps only, and the trial
route read 371 markers against 125.

None of the three is adopted, so the ECO's leaf splits stay. The spread
itself comes from the placement, which puts the counters bit-sliced, so
that a leaf of 15 flops of one entry spans its whole bit range. Grouping
each entry's flops in placement (a cluster or region for each entry), or a
gate for each byte of an entry in the RTL, would act at that cause; neither
was tried. The clone script ran from a file outside the repository and is
not part of the flow.

Chain order against chain wire (offline, on cts-10)
---------------------------------------------------

Ordering the chains by clock leaf (cts-5 on) doubled the wire between scan
flops, 24,861 um before and 51,212 um after in cts-10, for half the changes
of clock net (12,544 and 6,287). ``scripts/chain_order_dump.tcl`` lists the
flops of cts-10's chain order with their locations and clock nets, and
``scripts/chain_order_trial.py`` orders each chain again with both ends
kept: by nearest neighbour, with a change of clock net counted as a fixed
length of wire, and then by 2-opt (reversing a stretch wherever that
shortens the sum). On cts-10's database, with at least 5,594 changes
needed (each chain's number of clock nets less one)::

    Order                                   Chain wire (um)  Clock net changes
    given order (cts-10)                    51,217           6,293
    flow rule (same net within 20 um)       50,997           6,285
    nearest, change = 0 um                  24,801           12,148
    nearest and 2-opt, change = 0 um        19,810           12,126
    nearest and 2-opt, change = 5 um        26,690           8,295
    nearest and 2-opt, change = 10 um       34,641           7,143
    nearest and 2-opt, change = 20 um       46,578           6,233
    nearest and 2-opt, change = 40 um       62,193           5,640

The flow's rule sits near a cost of 20 um a change, where 2-opt alone
saves 9% of the wire. At 10 um a change the wire falls by a third for 14%
more changes. A change costs hold buffers only where the two leaves'
arrivals differ by more than the scan path's own delay: after cts-10's
repair, 1,639 scan inputs sat behind 1,987 hold buffers. cts-14 (below and
in ``route.rst``) takes 10 um a change.

cts-14: the tree on place-14 (trial)
------------------------------------

cts-14 is the tree stage on place-14, which was placed with the M6 and M7
straps at 10.8 um (``route.rst``), and with the chains ordered by nearest
neighbour and 2-opt at 10 um a change (``flow/scan_order.py``, called by
``scan_restitch.tcl``), on the branch that signoff-23 ran::

    hops between clock nets: 12528 before, 7129 after
    chain wire between flops: 24974 um before, 34459 um after
    after repair:
    slow     setup WNS    -6.1 ps, TNS     -38.5 ps, hold WNS    9.4 ps
    fast     setup WNS   269.8 ps, TNS       0.0 ps, hold WNS    0.7 ps
    standard cells: 90373, cell area: 14638.8 um2, utilization with taps and macros: 62.7%

==============================  ===========  ===========
Figure                          cts-10       cts-14
==============================  ===========  ===========
chain wire (um)                 51,212       34,459
clock net changes in chains     6,287        7,129
hold buffers (repair)           2,333        3,118
scan inputs behind buffers      1,639        1,982
buffers on scan inputs          1,987        2,269
standard cells                  90,116       90,373
cell area (um2)                 14,638       14,639
setup at SS after repair        -10.6 ps     -6.1 ps
hold at FF after repair         +0.4 ps      +0.7 ps
worst clock slew (SS)           65.9 ps      62.3 ps
==============================  ===========  ===========

The scan inputs took 282 more buffers. The rest of the 785 more hold
buffers come with the other placement of the new grid, so the two changes
are not separated in this run.

