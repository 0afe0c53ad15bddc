Placed design
=============

The placed design of place-7, with scan flops and 17 stitched chains,
meets setup at SS with ideal clocks with 16 ps to spare, on the designed
floorplan (die 214.7 x 134.2 um, 1.6:1, 54% starting utilization, target
density 0.74). The picture is of place-7.

.. image:: place.png

Worst paths
-----------

place-3 missed by 65.5 ps. Its worst paths ran from the core reset
synchronizer and from the register address into the drop-counter
incrementer, a 32-bit ripple chain behind a 128:1 selection::

    -65.5 ps  u_sync_core_reset.data_out -> u_stats.g_space[1].incremented[22]
    -64.8 ps  u_csr.reg_addr[2] -> u_stats.g_space[0].incremented[1]
    -63.9 ps  u_egr_pool.gen_pool[0].shared[3] -> u_egr_adm.shared_room[19]

Between the two runs the statistics unit was reworked to select the counter
through a one-hot AND-OR, and the placement stage gained a second setup
repair. place-4 then met timing, with the increment register to counter
paths worst::

    20.3 ps  u_stats.g_space[1].increment[107] -> u_stats.g_space[1].g_entry[54].value[26]
    20.7 ps  u_ing_pool shared count -> u_ing_adm.shared_room

The decision loops, which the plan named as the critical path, are not
among the worst twenty paths.

Congestion
----------

A trial global route of place-4 (clock nets left out) used 46% of the
resources with 26 overflows, 13 of them on M6::

    Layer   Resource   Demand    Usage   Overflow
    M2      716550     451595    63.02%  3
    M3      934304     571332    61.15%  1
    M4      717517     348056    48.51%  4
    M5      705562     269770    38.23%  5
    M6      479002     199835    41.72%  13
    M7      510925      28679     5.61%  0

place-3 overflowed by 12,820 at target density 0.70, before the cell count
fell.

Scan flops
----------

place-5 swapped all 16,585 flops for SDFHx1 and stitched 16 chains of 1,031
or 1,032 flops in ``clk_core`` and one of 83 in ``clk_csr``. The larger scan
flops raised the target density to 0.74 and the trial route to 8,695
overflows (4,365 on M4, 2,210 on M2), and setup fell to -63 ps, again on the
drop-counter increment::

    -63.0 ps  u_stats.g_space[1].increment[3] -> u_stats.g_space[1].g_entry[28].value[12]

Each bit of a space's next count drives the D pins of all 128 counters, so
the path carries a buffer tree after the select and the incrementer.
place-6, the same design at ``N_PROFILES`` = 4, missed by 118 ps on the same
path and overflowed by 55,594, which shows how little margin the placement
of the statistics unit has. The fix that followed splits each space's
counters into 16 groups of 8, each with its own select, incrementer and
next-count bus. Placed alone at SS, the unit's increment path went from
966.6 ps to 769.0 ps arrival, for 4,836 more cells.

Result of the split
-------------------

place-7 is the split design at ``N_PROFILES`` = 4. Setup repair started
from -8.9 ps, and the placed design meets setup with its worst paths spread
over the egress port check and the drop counters::

    16.1 ps  u_egr_front.enq_index2[5] -> u_egr_adm.port_room
    16.9 ps  u_stats.g_space[1].increment[87] -> u_stats.g_space[1].g_entry[86].value[1]

========  ===========  =========  ==========  ===========
Run       WNS (ps)     TNS (ps)   Overflow    Area (um2)
========  ===========  =========  ==========  ===========
place-5   -63.0        -38,859    8,695       13,009
place-6   -118.0       -73,815    55,594      12,737
place-7   +16.1        0          1,934       13,014
========  ===========  =========  ==========  ===========

The trial route of place-7 still overflows by 1,934, mostly on M4 (937) and
M6 (797), so routing needs the layer adjustments and channel blockages
tuned before a detailed route is worth starting. The banned-master, SLVT
(10.5% of placed cells), south pin and floorplan checks pass on it.

Not checked here
----------------

Hold is reported with ideal clocks before any repair. Scan, the clock tree
and routing follow in later stages.

Register files in one row
-------------------------

place-8 places the eight register files as four facing pairs in one row
along the north edge, each pair an enqueue and a dequeue copy of one space
around a 24 um channel, in place of the plan's two 2 x 2 clusters. The
routed run of place-7 had shown every congested place over the register
file columns, in the upper half of the core, where M6 is the only
horizontal layer (``route.rst``). In one row the blocked band is one macro
tall. The same trial route as place-7's (a quarter of every layer held back,
clock nets left out, ten rounds) now finds no overflow::

    M4              705175        389138           55.18%             0 /  0 /  0
    M6              470837        234835           49.88%             0 /  0 /  0
    Total          3929737       1806974           45.98%             0 /  0 /  0

Setup at placement is +4.8 ps (u_ing_adm.deq_write to
u_ing_adm.enq_write_row[39]), against +16.1 ps for place-7, because the
copies of a pair now lie 52 um apart. The banned-master (0), SLVT (11.8% of
placed cells), south pin (407 in order) and floorplan checks pass on it.
The clock tree and routing of place-8 had not run when this was written.

Global placement stage for CI
-----------------------------

CI took about 56 minutes, most of it in ``make place``, whose repair and
legalization rounds follow the global placement. The commands up to the
stitched scan chains and buffered ports now stand in ``global_place.tcl``,
which ``place.tcl`` sources in the same session, and ``make place-global``
runs them alone, legalizes without repair and saves
``3_1_global_place.odb``. CI builds that stage only.

The split was checked in a build folder of its own from the synthesized
netlist of place-8. ``make place`` there gave a database equal to place-8's
in every instance's name, master, location and orientation and in every
net's connections (165,154 lines compared), with the same report (setup
+4.8 ps, 79,957 cells). The later stages of this build were therefore
marked done with ``make -t`` rather than run again. In that folder, under
load from a detailed route, the global stage took 29 minutes and the whole
placement 62.

On the globally placed database the floorplan check first failed on 260
rows or cells inside the register files' keep-outs, because the global
placer does not hold them. After legalization it passed, as did the south
pin (407 in order), banned-master (0), SLVT (8.9% of placed cells) and scan
shift (17 chains) checks, and ``signoff run --early`` (SIGNOFF PARTIAL, 5
checks passed).

CI stage without the placement modes
------------------------------------

``.ci/run`` passed in 30 min 14 s on a clean clone of 7cb9a40 beside a
detailed route, and in 1,527 s on the CI machine, over its aim of 20
minutes. Its global placement stage took 20.6 minutes of that. On the
scanned database of the CI build (``2_4_scan.odb``, 75,655 movable cells),
with 8 threads, the stage took (the first row in the CI build of 7cb9a40,
beside a detailed route; the others alone on the machine):

=========================================  ===========  =====================
Global placement modes                     Wall time    Legalized HPWL
=========================================  ===========  =====================
timing- and routability-driven (the flow)  20.6 min     776,437 um
timing-driven only                         14 min 23 s  781,473 um
neither                                    43 s         814,070 um
=========================================  ===========  =====================

Timing-driven placement runs ``repair_design`` twice (at overflow 0.63 and
0.20, keeping its changes), which takes most of the time; the routability
iterations take the rest. What CI checks on this database (floorplan and
keep-outs, pin order and layers, banned masters, SLVT share, a shift through
every scan chain, and ``signoff run --early`` on constraints and
placement) does not rest on either mode, so the CI stage
(``flow/global_place_stage.tcl``) now drops both from the global placement
call of the shared script and keeps everything else: the target density,
both partial blockages, the scan stitch and the port buffers. The placement
stage (``flow/place.tcl``) still places with both modes, and its input
digest did not change.

With that, ``.ci/run`` passed in 7 min 9 s on a clean clone of e3a2eec with
an empty HOME and an empty build folder, alone on the machine: flow through
global placement and the function sign-off beside it in 275 s, early
sign-off 63 s, own checks 91 s. On a clean clone of fada9eb, with the grid of
signoff-23, it passed in 6 min 55 s.

place-9: fitted wire estimates and a partial blockage
-----------------------------------------------------

place-9 is ``make place`` at 1165ff9 on place-8's synthesized netlist.
Two things changed, both from route-9's finish:

* Wire estimates. ``scripts/rc_correlation.py`` fitted the capacitance and
  resistance per um of each layer to the finish stage's routed DEF and the
  SPEF extracted from it (13,438 signal nets of 20 um or more). The
  platform's values are 20 to 31% low in capacitance on M3 to M7 and 36 to
  73% low in resistance on M2 to M7::

      layer  length_um  cap_fF_per_um  res_ohm_per_um   platform fF, ohm
      M2         80315         0.1852           68.79     0.1845, 46.2
      M3        175531         0.1916           62.75     0.1540, 36.3
      M4        201426         0.2272           32.38     0.1894, 20.3
      M5        122092         0.2108           27.87     0.1716, 19.3
      M6        156041         0.2314           16.18     0.1761, 11.9
      M7         30828         0.1891           17.87     0.1470, 12.5

  route-9's worst path (u_csr.core_write to a drop counter of the second
  space) crosses 175 um of the die through nets of 100 to 150 um routed,
  some driven by x1 cells, so it read 114 ps better at global route than
  after extraction. Every stage now sets the fitted values
  (``set_extracted_rc`` in ``common.tcl``), and the signal estimate before
  global routing is their mean weighted by routed length (38.6 ohm and
  0.211 fF per um, against the platform's 32.3 and 0.173).
* A partial blockage of 70% over x 10 to 50 um, y 40 to 80 um during global
  placement, taken out before legalization. The placer blocks 30% of its
  sites (35,259 dummy cells against 2,180 without it).

With the fitted estimates setup at placement started from -341.2 ps and
ended at -0.5 ps after two rounds of repair (place-8: +4.8 ps with the
platform's values), on the drop-counter increments of the ingress space;
repair_design inserted 1,649 buffers in 419 nets, 100 of them long wires.
The placed design has 82,684 cells without taps (13,324 um2; place-8
79,957), and the trial route finds no overflow. Cell area inside windows,
without taps:

================================  ===========  ===========
Window (um)                       place-8      place-9
================================  ===========  ===========
x 15-45, y 45-75, the spot        62.5%        43.9%
x 10-50, y 40-80, the blockage    61.1%        44.3%
x 60-90, y 45-75, east of it      63.7%        64.8%
x 0-60, y 30-90, around it        59.4%        52.0%
================================  ===========  ===========

place-10: no rows in the gaps between register file pairs
---------------------------------------------------------

route-10 left 749 of its 779 global-route overflow markers at the egress
pairs, and ``scripts/macro_crossings.py`` on its finish DEF found 394 M6
wires crossing the first egress dequeue copy (x = 150 um, y 98 to 132 um)
against 340 over the ingress one: drop-counter logic of the egress space
stood in the 12 um gap between the two egress pairs, with its flops in the
channel, so its wires ran over a register file, where only M6 runs east and
west. The floorplan stage now removes the rows in the three gaps between
neighbouring pairs (396 rows, with their 792 end caps), so no cell, clock
buffer or repair buffer stands there. A first try with a hard blockage
failed legality at placement (DPL-0033), because the gaps' own end caps
stood in it.

place-10 is the placement stage of ``make signoff`` at 894b199 in a fresh
clone. Setup at placement ended at +1.7 ps (place-9: -0.5 ps), on an egress
admission count; the placed design has 83,561 cells without taps
(13,412 um2). The placer's last routability estimate fell from 1,208
overflowed tiles (total 68.2) in place-9 to 508 (26.0). Cell area in 10 um
bins of the band beside the register files (y 100 to 130 um) is unchanged
in the channels (38 to 67%) and nil in the gaps.

Trial: sites held back over the ingress channels
------------------------------------------------

A trial of the placement stage, not committed to the flow, ran ``make
place`` on the synthesized and scanned netlist of signoff-13's build
(f808d9c) with two more partial blockages during global placement, each
holding 60% of the sites back (a max density of 40%) over one ingress
channel inside the register files' band (x 16.5 to 40.5 and 69.3 to
93.3 um, y 95.4 to 131 um), taken out before legalization like the one
over the ingress drop counters. ``scripts/gap_nets.tcl`` on both placed
databases counts the nets that cross each gap between pairs inside the
band::

    gap                          place-10   trial
    ingress d0 | ingress e1         474      282
    ingress d1 | egress e0          102      220
    egress d0  | egress e1          244      388
    total                           820      890

    cell area in the ingress channels' band: 48% and 48% (place-10), 19% and 19% (trial)
    placer's last routability estimate: 508 overflowed tiles, total 26.0 (place-10); 231, total 14.4 (trial)
    setup at placement: +1.7 ps (place-10), +5.3 ps (trial); 83,561 and 83,637 cells

The crossings left the ingress wall but more of them now cross the middle
and egress gaps: the logic pushed out of the ingress channels went east
into the band, not below it. The placer's own estimate fell by half, but
the count of wires that can cross the band only on M6 rose by 70. The
trial was not carried to the clock tree or global routing. A hold-back
over all four channels, or a smaller one, is the next trial; either is
judged by the same counts and a global route.

Trial: sites held back at the foot of the ingress wall (place-11, cts-8)
------------------------------------------------------------------------

In place-10 the cells pushed out of the partial blockage over the ingress
drop counters (x 10 to 50 um, y 40 to 80 um, 70%) piled up just east of
it, under the gap between the ingress pairs and under ``ing e1``: 89 and
90% of the row area in the 10 um bins at x 50 to 60 um, y 60 to 80 um,
and 80 to 84% at x 70 to 80 um, against about 70% elsewhere. That is the
foot of the ingress wall, where the nets between the two ingress pairs
turn under ``ing e1``, and where route-11 left its markers
(``route.rst``).

place-11 is ``make place`` at 2d57517 in a clean clone with one more
partial blockage during global placement, x 48 to 80 um, y 55 to 95 um,
at a max density of 65%, taken out before legalization like the first.
cts-8 is the clock tree stage on it. The stage as committed stopped with
signal 11 in ``repair_design`` (``dbNetwork::findFlatDbNet``), after the
tree, the splits and the scan reordering, which removes buffers through
the database; the same repair in a session of its own on the tree
stage's database (``4_1_tree.odb``) ran clean. Then the route-global
stage's split and ``scripts/route_trial.tcl``::

    database                    overflow   markers   in x 45-75, y 55-115 um
    place-10 tree (4_1_tree)       768        440        227
    place-11 tree (4_1_tree)       359        112         51
    cts-7 split (4_2_split)        776        415        234
    cts-8 split (4_2_split)        422        154         53

    setup at placement: +1.7 ps (place-10), +7.6 ps (place-11)
    after the tree's repair at SS: -14.1 ps (cts-7), -10.6 ps (cts-8); hold at FF -6.4 ps, +0.4 ps
    cells after the tree: 89,806 (cts-7), 90,116 (cts-8)
    nets across the ingress gap inside the band: 474 (place-10), 475 (place-11); middle gap 102, 114

The band's crossings stay as they were: the blockage thins the foot, not
the wall. The first global pass overflows by about half as much, and in
the spot by a quarter. Neither database was routed in detail here. The
blockage and the repair in its own session are the candidate for the
next full run.

Trial: sites held back beside the pins of ing e1 as well (place-12, cts-9)
--------------------------------------------------------------------------

route-14's first pass left 75 of its 140 remaining markers in the 20 um
bin at (60, 100) um, where the second ingress channel meets the pins of
``ing e1``. place-12 is the flow of beacb2e (``make cts`` in a clone of
dd4dbf2) with a third partial blockage during global placement, x 69.3 to
81.3 um, y 95.4 to 125 um (the west half of that channel inside the band),
at a max density of 50%. ``scripts/route_trial.tcl`` on its split
database::

    database              overflow   M2    M4    M6   markers   in x 45-75, y 55-115 um
    cts-7 (place-10)         776    109   443   212      415        234
    route-14 (beacb2e)       422     67   239   113      154         53
    cts-9 (place-12)         213      9   169    33       87         16

    setup at placement: +4.3 ps; after the tree's repair -1.2 ps at SS (TNS -3.6 ps), hold +0.5 ps at FF
    cells after the tree: 89,785 (14,480 um2, 62.1%)
    nets across the gaps inside the band: ingress 468, middle 43, egress 221

The trial was not carried to the global route stage's repair or to a
detailed route, and it is not in the flow. It is the next candidate.
