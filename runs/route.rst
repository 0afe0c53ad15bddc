Routing
=======

route-1: global route of cts-3
------------------------------

The first routing stage started from cts-3 (93,559 cells, 63.3% with taps
and macros) with a quarter of the tracks held back on M2 to M5 and 5% on M6
and M7. The global router found overflow after its first pass and spent 50
rounds of congestion repair on it, about 50 minutes at 8 threads, without
clearing it. It then dropped the non-default rule from some clock nets on
its own and started another 50 rounds::

    [INFO GRT-0102] Start extra iteration 49/50
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stats.g_space\[1\].g_entry\[34\].gated_clock
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_stats.g_space\[0\].g_entry\[17\].gated_clock
    [INFO GRT-0102] Start extra iteration 1/50

The run was stopped there. The tree builder had given double spacing to
1,424 nets at the clock gates' outputs and their first tree nets (256 drop
counter gates, 256 profile-index gates, 128 countdown gates and the rest),
which are short but sit packed around the register files, where place-7's
trial route already overflowed on M4 and M6.

route-2: without the gated nets' spacing rule
---------------------------------------------

route-2 took the rule off the 1,424 gated clock nets and let the global
router finish with congestion after 30 rounds. The overflow fell to 309,
but the detours cost most of the clock period::

    M4              705534        386634           54.80%             3 /  1 / 143
    M6              610152        306298           50.20%             2 /  0 / 143
    Total          4224410       2111683           49.99%             8 /  3 / 309
    global route, before repair:
    slow     setup WNS  -816.0 ps, TNS -1310518.9 ps, hold WNS -258.6 ps
    fast     setup WNS  -210.2 ps, TNS   -9800.0 ps, hold WNS -253.4 ps

Two global routes of cts-3 in sessions of their own measured how the
rounds trade overflow for slack. With one round the slow corner missed
setup by 78.9 ps (a drop-counter increment) and hold by 31 to 37 ps (the
descriptor input registers). With five rounds it missed setup by 390.8 ps,
and 1,590 overflows were left, 1,057 of them on M6 and 430 on M4, while
the vertical layers were light (M5 42%, M7 11%)::

    M4              705534        386666           54.80%             3 /  0 / 430
    M6              610152        296062           48.52%             4 /  0 / 1057
    Total          4224410       1944363           46.03%            12 /  8 / 1590

The register files block M1 to M4 over four columns in the upper half of
the core, so horizontal traffic across them has M6 alone. route-2 was
stopped in its first repair. route-3 runs one round of congestion repair,
keeps the platform's reserve only on the pin-access layers M2 and M3 (0.10
on M4 and M5, 0.05 on M6 and M7), and leaves the rest to the detailed
router.

route-3: one round of congestion repair
---------------------------------------

With one round and the smaller reserves on M4 to M7, the first pass left
12,315 overflows, nearly all horizontal, 10,809 of them on M4, and setup
at SS was -81.2 ps. Every one of the 3,767 congested places of the report
lies in the upper half of the core over the register file columns (the
ingress cluster at x = 30 to 90 um and the egress enqueue column at x = 135
to 150 um). Setup repair reached +5.7 ps and hold repair +15.0 ps with
1,384 buffers, in 50 minutes. The incremental route after the repairs then
ran for over 15 minutes without output: without its own options
`global_route -end_incremental` takes 50 rounds of congestion repair and
stops with an error on what is left. The run was stopped, the incremental
route given the first pass's options, and the repaired database is now
saved ahead of it (route-4).

route-4: detailed routing of the congested design
-------------------------------------------------

route-4 reran route-3's global route and repairs (the same figures) and
routed the repaired nets incrementally. At global route after the repairs
setup was -16.0 ps at SS and hold +19.8 ps at SS and +3.5 ps at FF, and no
antenna violation was found, so detailed routing started. Its first round
took 30 minutes at 8 threads and 35 GB, and ended with 93,618 markers::

    Completing 50% with 24783 violations.
    Completing 100% with 81460 violations.
    [INFO DRT-0199]   Number of violations = 93618.
    [INFO DRT-0267] cpu time = 03:51:06, elapsed time = 00:30:20, memory = 33270.26 (MB), peak = 35145.14 (MB)

At 20 to 30 minutes a round, the capped 40 rounds would not have ended in
the session, and the markers sit where the global route overflowed, so the
run was stopped in its second round. The plan's floorplan cannot be routed
on M1 to M7 at this size, which led to place-8 (``place.rst``).

route-5: the one-row floorplan
------------------------------

route-5 ran the routing stage of 4e470d1, unchanged, on cts-4. The first
pass of global routing left 334 overflows against route-3's 12,315, and the
design missed setup by 49.9 ps at SS before repair::

    M4              793627        427585           53.88%             2 /  0 / 198
    M6              609847        276861           45.40%             2 /  0 / 113
    Total          4401395       1884247           42.81%             8 /  3 / 334
    global route, before repair:
    slow     setup WNS   -49.9 ps, TNS  -34435.1 ps, hold WNS   -7.8 ps
    fast     setup WNS   243.9 ps, TNS       0.0 ps, hold WNS  -22.6 ps
    global route, after repair:
    slow     setup WNS   -16.8 ps, TNS    -114.2 ps, hold WNS   25.5 ps
    fast     setup WNS   236.5 ps, TNS       0.0 ps, hold WNS    0.4 ps

Setup repair stopped at -17.7 ps on the ingress shared-room check
(u_ing_adm.shared_room[9]), and hold repair closed every hold path with
1,229 buffers. No antenna violation was found.

Detailed routing of route-5 was stopped after its first round, which ended
with 70,892 markers (93,618 in route-4), 34 minutes after it started. At
that pace the capped 40 rounds would run for hours. The routing stage was
then split in two, global routing with its repairs (``route_global.tcl``,
the commands of route-5 unchanged) and detailed routing
(``route_detail.tcl``), so that a detailed route restarts from the saved
global database. The new global stage was marked done on route-5's
database with ``make -t route-global`` rather than run again.

route-6 is a shakeout of every later stage and of the whole sign-off run
on that database: ``make finish DETAIL_ROUTE_ROUNDS=1`` routes one round
only, so its layout carries the first round's markers and its sign-off
figures for routing, DRC and LVS say nothing about a finished route.

Its two rounds (the cap of 1 lets rounds 0 and 1 run) took 64 minutes and
halved the markers in the second round::

    [INFO DRT-0199]   Number of violations = 70892.
    [INFO DRT-0199]   Number of violations = 28845.
    antenna violations after detailed route: 0

Of the 25,554 markers in the router's report, 10,000 are end-of-line
keep-outs (M2, M4, M3), 5,098 shorts (M4 1,680, M2 1,615, M3 1,309) and
4,386 metal spacing. About half lie in the south-west of the core (x 0 to
60 um, y 30 to 90 um), where the register port, the profiles and the west
pins sit, and not over the register files.

The finish stage of ba6c715 then filled the rows, wrote the final
database, netlist and SPEF, and streamed the GDS (197 MB, the register
files as empty cells). Its own timing with the extracted parasitics, in
one session with all three corners, gives::

    slow     setup WNS  -112.6 ps, TNS  -67126.6 ps, hold WNS   22.4 ps
    typical  setup WNS   152.2 ps, TNS       0.0 ps, hold WNS    6.7 ps
    fast     setup WNS   228.6 ps, TNS       0.0 ps, hold WNS   -1.1 ps
    typical  clk_core 15790 registers, arrival 199.2 to 260.5 ps, mean 229.3 ps, worst slew 93.0 ps
    typical  clk_core port register furthest from the mean: +7.8 ps (cnm_rec[17]$_SDFF_PN0_)
    standard cells: 97906, cell area: 15132.6 um2, utilization with taps and macros: 64.6%

Setup lost about 96 ps from global route and the worst clock slew rose to
93 ps at the typical corner, which is what the leftover shorts and detours
of a two-round route give; neither figure stands for a finished route.
``route6.png`` is the layout picture.

The whole sign-off run on route-6 (started at 96784bd) ended with
SIGNOFF FAIL. Every check named under "failed" failed only on its pending
row, which then had nothing left to cover (those rows were removed
afterwards). The open checks are routing, drc, lvs, slack (-112.6 ps setup
at SS, -1.1 ps hold at FF), clocks (93.0 ps clock slew at TT against 60),
electrical and record::

    SIGNOFF FAIL afc_engine (not signed off): 10 passed; failed: gatesim, equiv, rtl, structure, crossings, placement, macros, grid, antenna, power, ir, corners, parasitics; open: routing, drc, lvs, slack, clocks, electrical, record

route-7: full detailed route of route-5's global database
---------------------------------------------------------

route-7 ran ``make route`` (40 rounds at most, 12 threads) on the global
database of route-5, the same input as route-6. Rounds 0 and 1 gave the
same markers as route-6, so the route repeats across thread counts. The
markers then fell steadily while the rounds grew slower again:

=====  =======  =======
Round  Markers  Minutes
=====  =======  =======
0      70,892   24.6
1      28,845   27.5
2      29,500   25.9
3      7,211    16.3
4      4,303    7.1
5      3,431    4.2
8      2,468    4.8
10     1,529    10.3
12     904      11.8
13     780      17.6
=====  =======  =======

After round 10, 1,233 of the 1,529 markers lay in one spot of 20 x 20 um
in the ingress drop counters (x 20 to 40 um, y 50 to 70 um) and 192 at the
egress drop counters (x 140 to 160 um, y 80 to 100 um). At 12 to 18
minutes a round, the 26 rounds left would have run past the session, and
the database is written only at the end, so the run was stopped in round 14.

The spot is a pile of buffers. Its 15 x 20 um core holds 585 buffers
among about 1,000 cells, 301 of them hold buffers, and the rows there
reach 90 to 101% of their area in 5 um bins. The whole design carries
14,268 hold buffers from the clock-tree stage and the global stage. Of
these, 10,179 drive a scan-in pin and 3,222 drive another hold buffer.
Timed at FF on the tree of cts-4 before repair, the 12,961 scan hops between
flops on different clock nets have a median hold slack of 9.0 ps, and
2,038 of them are negative. The 2,892 hops between flops on one clock net
all have 12.8 ps or more. The repairs held hold to a margin of 15 ps on
top of the 8 ps of uncertainty in the constraints, so most hops between
clock nets took a buffer or more.

The clock tree stage now orders each chain by clock leaf before repair
(``scan_restitch.tcl``). On cts-4's tree, this cuts the hops between clock
nets from 12,959 to 6,676, for 55 mm of chain wire against 25.6 mm. Many
drop-counter leaves hold only a few flops of a chain, which bounds the
gain. The hold margin of the tree and global stages falls from 15 to 5 ps,
and the ECO's from 10 to 3 ps (cts-5).

route-8: routing of the clock-leaf chains
-----------------------------------------

route-8 ran ``make route`` at 98c2c1e on cts-5, with hold repaired to
5 ps. The first pass of global routing left 514 overflows (334 in
route-5), nearly all on M4 and M6 at the egress register files' channel
(x 140 to 160 um, y 80 to 120 um), where the egress drop counters' gated
clock nets meet the register files' data pins::

    M4              793627        437001           55.06%             3 /  0 / 343
    M6              609847        290522           47.64%             2 /  0 / 144
    Total          4401611       1927289           43.79%             7 /  2 / 514
    global route, before repair:
    slow     setup WNS   -65.2 ps, TNS  -39278.1 ps, hold WNS   -4.1 ps
    fast     setup WNS   239.3 ps, TNS       0.0 ps, hold WNS  -11.1 ps
    global route, after repair:
    slow     setup WNS   -20.8 ps, TNS    -102.7 ps, hold WNS   -1.2 ps
    fast     setup WNS   237.5 ps, TNS       0.0 ps, hold WNS  -13.2 ps

Setup repair ended at -7.0 ps (u_ing_adm.shared_room[9]) and hold repair
at +3.0 ps, short of its 5 ps margin (RSZ-0064). The incremental route
after the repairs then cost 13.8 ps of setup and 16 ps of hold at FF. It
warned of congestion (GRT-0115) but wrote no congestion report, which the
stage's report counted as no overflow until 9e44a8c. No antenna violation
was found.

Detailed routing started at 13:58 on the global database of route-8 and
was still running when this record was written. Its first rounds give no
fewer markers than route-7's, which were spread over the whole core, and
only the later rounds will show whether the pile of route-7 has gone:

=====  =======  =======  ===========
Round  route-7  route-8  route-8 min
=====  =======  =======  ===========
0      70,892   72,707   25.2
1      28,845   31,425   30.7
2      29,500   31,559   26.4
3      7,211    8,377    17.2
4      4,303    5,094    7.9
6      3,085    3,443    5.9
8      2,468    2,560    8.0
9      2,085    2,360    14.9
10     1,529    1,764    14.3
=====  =======  =======  ===========

The fewer hold buffers did not clear the spot. After round 10, 1,587 of
the 1,764 markers lie in the same 20 x 40 um of the ingress drop counters
as in route-7 (x 20 to 40 um, y 40 to 80 um), while the egress spot fell
from 192 to 64. The spot now holds 377 buffers instead of 585, and rows at
y 55 to 65 um still fill 80 to 102% of their area in 5 um bins. Most
markers there name drop-counter gated clock nets, the groups' next-count
buses and unnamed logic nets. The ingress drop counters are dense in
wiring beyond what their cell area shows, and the global router, which
sees no overflow there, does not model it. The next attempt is a lower
placement density over the drop counters, judged at placement by their
pins per unit area.

The global stage of route-8 ran before 9e44a8c changed a line of its
report, so it was marked done under the new digest with ``make -t
route-global``. The detailed route of route-8 was stopped by the end of the
session in round 11.

route-9: detailed route capped at 11 rounds
-------------------------------------------

Each round after the tenth took 15 minutes in route-7 and route-8 with
most of the 12 threads idle (round 10 of route-8: 29 minutes of CPU in 14
minutes), because the workers on the ingress spot finish last. The
database is written only at the end, so 9b7360d caps the detailed route at
11 rounds, and the ECO stage repairs what is left. route-9 ran ``make
route`` at 9b7360d on route-8's global database. Every round up to the
tenth gave exactly route-8's markers, and the route finished after 2 h 47
min::

    detailed routing rounds at most: 11
    antenna violations after detailed route: 0
    detailed route markers: 1523

Of the 1,523 markers, 1,458 lie in the ingress spot (x 15 to 45 um, y 45
to 75 um), 59 at the egress register files' channel and 6 elsewhere. By
type they are 686 end-of-line keep-outs, 329 shorts, 188 metal spacing,
148 end-of-line spacing and 142 cut spacing, on M4 (418), M3 (404), M2
(255) and M5 (187).

The finish stage of 9b7360d filled route-9 and extracted it. The
register clock edges are far slower than the tree stage estimated (65.6 ps
at SS on cts-5), and setup misses by 134.8 ps at SS::

    slow     setup WNS  -134.8 ps, TNS -114436.6 ps, hold WNS   -0.7 ps
    typical  setup WNS   160.3 ps, TNS       0.0 ps, hold WNS   -8.9 ps
    fast     setup WNS   235.4 ps, TNS       0.0 ps, hold WNS  -13.1 ps
    slow     clk_core 15790 registers, arrival 270.1 to 340.3 ps, mean 311.8 ps, worst slew 93.0 ps
    typical  clk_core 15790 registers, arrival 199.1 to 254.2 ps, mean 230.5 ps, worst slew 87.5 ps
    standard cells: 87569, cell area: 14382.2 um2, utilization with taps and macros: 61.9%

Of the first 3,000 failing endpoints at SS, 2,532 run from the drop
counters' registered increment to their count flops, and 169 from the
register port's write strobe (``u_csr.core_write``) to the same flops,
the worst one. Along that path weak cells drive long routed wires, with
edges of 223 ps at the strobe's QN, 272 ps after an AND4x1 and 288 ps after
an INVx1, and the counters' gated clocks arrive 63 ps before the strobe's.
The register read path (``u_csr.reg_addr`` to ``u_csr.read_data``) misses
by 123.2 ps.

The ingress spot, measured
--------------------------

Several measures on cts-5 and route-8's global database compare the spot
(x 20 to 40 um, y 50 to 65 um) with the same area 30 um east of it, which
routed clean:

========================================  ======  ======
Measure                                   Spot    East
========================================  ======  ======
cells with a centre inside                637     754
connected pins inside                     4,865   5,043
nets with a pin inside                    2,203   2,148
of them spanning more than 40 um          722     689
clock nets whose guides enter it          284     320
mean guide usage per gcell on M5          10.6    8.7
mean guide usage per gcell on M7          5.7     2.7
========================================  ======  ======

So the spot holds no more cells, pins or clock nets than its neighbour.
It differs in the vertical layers, where its guides use 20% more of M5 and
twice as much of M7. The densest piles of clock buffers, 129 in 100 um2 at
x 130 to 140 um, y 40 to 50 um, lie elsewhere and routed clean. A trial
legalization of cts-5 with two sites of padding on 1,172 cells around the
spot (the name lookup missed 581 others) moved its utilization only from
79.9 to 77.8%.

A global route of cts-5 with 40% of M3 to M5 held back over the spot, so
that through traffic would leave it, put 735 of its 1,089 overflow markers
inside the spot and 3,007 overflows on all layers (route-8: 514). Of the
2,487 nets whose guides enter the spot, 1,992 have a pin inside, 285 are
clock nets by signal type, and only 210 pass through. The spot's demand is its own, and
global routing cannot move it; the fix has to come from placement.

route-9's routed wires say the same. ``scripts/layer_usage.py`` on the
finish stage's DEF gives the routed length in 30 x 30 um windows (x 15 to
45 um for the spot, 50 to 80 um east of it and 90 to 120 um in the middle,
y 45 to 75 um) as a share of each layer's tracks:

======  =====  =====  ======
Layer   Spot   East   Middle
======  =====  =====  ======
M2      33%    30%    23%
M3      68%    58%    47%
M4      79%    78%    55%
M5      70%    59%    23%
M6      66%    70%    32%
M7      63%    27%    1%
======  =====  =====  ======

Of the three windows, only the spot has every layer from M3 to M7 about
two-thirds full or more, with 902 signal nets on M7 against 523 east of
it. The stacked vias
of those upper wires down to the pins fall on M2 to M4, where the markers
are (end-of-line keep-outs, V3 and V4 cut spacing). The next attempt lowers
the placement density over the ingress drop counters, so that their long
wires spread over more tracks, and is judged by these shares and by the
detailed route's markers in the window.


ECO on route-9
--------------

The ECO stage ran for the first time on a finished route, on route-9's
finish database with the finish stage's parasitics. Its repair went as
planned::

    before the ECO:
    slow     setup WNS  -134.8 ps, TNS -114436.6 ps, hold WNS   -0.7 ps
    fast     setup WNS   235.4 ps, TNS       0.0 ps, hold WNS  -13.1 ps
    worst register clock slew at the typical corner: 87.5 ps
    electrical violations: 312
    clock buffers upsized for slew: 27
    repair_design: 31 slew violations, 4 cells resized, 29 buffers
    repair_timing -setup: WNS -123.170 to -13.632 ps, 852 cells resized (692 to another threshold voltage), 420 endpoints left
    repair_timing -hold: WNS -14.643 to +3.067 ps, 126 hold buffers
    cells new, resized or moved: 951, nets rerouted: 2349

Its detailed route then stopped in the first round::

    [ERROR DRT-1231] Pin u_stats.g_space\[1\].g_entry\[63\].value\[9\]$_DFF_P_/SE does not have access point

The pin belongs to a drop-counter flop beside the new hold buffers, and
its net was not touched. The stage now also reroutes the nets of every
cell that lies in the same row within 0.5 um of a changed cell (6,785
nets in all), and on DRT-1231 it rips up the nets of the cells within 1 um
of the named pins and starts the route again, three times at most. A run
of that stage in a scratch folder, beside the whole sign-off run, was
killed by the kernel for memory in its first routing round. Run alone, it
stopped on the same pin in its first attempt, routed past it in the
second and stopped on another (``g_entry[2].value[9]/SI``). The third
attempt got past both, but its first round counted 82,167 violations at
80%, as many as a detailed route from scratch (route-9's round 0: 72,707),
so the router's first round redoes the whole design however few nets the
ECO touched. Five rounds would take about as long as route-9's first five
and end with thousands of markers, against the finish's 1,523. The run
was stopped, so the ECO has not written a database, and signoff-9 read the
finish stage's.

An ECO that edits cells therefore costs a main route's first rounds here.
The repairs it made (setup from -123.2 to -13.6 ps) belong ahead of the
main detailed route instead, where the global stage repairs with
global-route parasitics that read setup 114 ps better than extraction
(-20.8 against -134.8 ps). A larger setup margin there, on the drop
counters' clear and increment paths, is the next attempt, with the ECO
kept to what needs no new cells.

route-10: fitted wire values, the partial blockage and a second repair round
-----------------------------------------------------------------------------

route-10 ran ``make route`` at ecd2e52 on cts-6 (``cts.rst``), built from
place-9 (``place.rst``), where the spot's cell area fell from 62.5% to
43.9%. Three changes came ahead of the detailed route. The wire values
fitted to route-9's extraction are set in every stage. A session of its
own (``route_split.tcl``) splits the 40 clock leaf nets still over the
tree stage's limit once more. With the split in the global route stage's
own session, the repair there stopped with EST-0104 (inconsistent
parasitics state) and the stage was moved out. The global route stage now
repairs in two rounds, each legalized and rerouted before the next::

    global route overflow markers: 779
    global route, before repair:
    slow     setup WNS   -98.4 ps, TNS  -82388.7 ps, hold WNS  -22.4 ps
    fast     setup WNS   203.8 ps, TNS       0.0 ps, hold WNS  -34.1 ps
    global route, after repair round 1:
    slow     setup WNS   -31.1 ps, TNS   -1852.6 ps, hold WNS   12.8 ps
    fast     setup WNS   231.3 ps, TNS       0.0 ps, hold WNS   -5.7 ps
    global route, after repair round 2:
    slow     setup WNS   -27.3 ps, TNS    -227.0 ps, hold WNS   12.8 ps
    fast     setup WNS   252.1 ps, TNS       0.0 ps, hold WNS    5.0 ps

The second round closed hold, which the first round's legalization and
reroute had opened again, as in route-9. Setup stops at -27.3 ps on one
group of 40 endpoints (``u_ing_adm.enq_write_row[39]``, the ingress
admission's write row to a register file pair). The first pass left 779
overflow markers and a total overflow of 1,283, against route-8's 235 and
514 (route-9 used route-8's global database). 749 of the markers lie at
the egress drop counters and the register files' channel (x 100 to
180 um, y 80 to 140 um), and none in the ingress spot.

The detailed route of route-10 (11 rounds at most, 8 threads) finished in
1 h 24 min with 50 markers, against route-9's 1,523 in 2 h 47 min. Each
round left fewer markers than route-9's same round::

    round         0       1       2      3      4      5      6      7      8      9     10     11
    route-9  72,707  31,425  31,559  8,377  5,094  3,770  3,443  2,948  2,560  2,360  1,764  1,523
    route-10 63,575  20,689  19,417  2,831  1,034    476    298    270    197    176     62     50

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      1      0      1      0      1      0      1
    EOL                  0      1      0      0      0      0      1      0      0      0
    Metal Spacing        2      0      4      0      1      0      1      0      2      0
    Short                0      1      1      0      2      0      0      0     20      0
    eolKeepOut           0      3      0      0      1      0      3      0      3      0

No marker lies in the ingress spot. 49 of the 50 lie at the egress drop
counters and the register files' channel (x 140 to 180 um, y 80 to
140 um), where the global route overflowed, 20 of them M6 shorts. No
antenna violation was found.

``scripts/layer_usage.py`` on the finish DEFs of route-9 and route-10 gives
the routed wire in the spot as a share of each layer's tracks (east: x 60
to 90 um, y 45 to 75 um; egress: x 140 to 180 um, y 80 to 130 um)::

    layer   spot route-9  spot route-10  east route-10  egress route-10
    M3      68%           50%            54%            38%
    M4      79%           71%            77%            40%
    M5      70%           38%            49%            41%
    M6      66%           49%            64%            66%
    M7      63%            4%            15%            19%

Finish and ECO on route-10
--------------------------

The finish stage of 8f85b0e timed route-10 with extracted parasitics. With
the fitted wire values ahead of the route, setup at SS is met for the
first time (route-9's finish: -134.8 ps)::

    slow     setup WNS    14.4 ps, TNS       0.0 ps, hold WNS    1.3 ps
    typical  setup WNS   243.6 ps, TNS       0.0 ps, hold WNS    0.7 ps
    fast     setup WNS   318.4 ps, TNS       0.0 ps, hold WNS   -5.6 ps
    typical  clk_core 15790 registers, arrival 206.6 to 276.7 ps, mean 233.0 ps, worst slew 87.9 ps
    standard cells: 90689, cell area: 14720.8 um2, utilization with taps and macros: 63.1%

At TT 16 register clock pins are over 60 ps, on six leaf nets of egress
drop-counter clock gates that spread over 41 to 65 um (87.9 ps on
``g_entry[52]``).

The ECO stage's swaps made no change, because setup was met. Its cell
edits split 21 clock leaf nets over 60 ps (at any corner), upsized 6 clock
buffers, added 75 hold buffers (hold from -20.3 to +3.1 ps on the estimates
it had, the new clock nets unextracted) and rerouted 796 nets. Its
detailed route stopped once with DRT-1231
(``u_prof.g_profile[3].min_ingress[11]/SE``), ripped 16 nets around that
pin and started again, and then did not converge::

    round       0       1      2      3      4
    markers     13,283  6,548  6,184  5,680  5,606

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0    458     39    712      7    597     19    482      4    295     11    108
    eolKeepOut           0    351      0    363      0    615      0    275      0    132      0     15

Shorts on every layer up to M7, from about 800 rerouted nets in a routed
design of 91,000, point at wires the ECO's route does not see rather than
at crowding. The run was stopped in its last round, and the final views
were restored from the finish stage, so signoff-10 reads the finish
database with its 50 markers, and the ECO stays open.

Hold by flavour swaps
---------------------

The ECO's first step now also slows the launching cells of hold misses by
one flavour (SL to L, L to R) where their setup slack at SS stays above
5 ps, which needs no routing either. A trial on route-10's finish with a
target of 0 ps made 6 swaps and ended at 0.0 ps. With the target at 2 ps
it made 17 swaps: 15 flops from L to R (ten drop-counter bits of the
egress space, one increment stage of the ingress space, and four write-row
and shared-room registers of the two admission units) and two buffers
(``input26154`` L to R, ``_124532_`` SL to L)::

    before the swaps, with the finish stage's parasitics:
    slow     setup WNS    14.4 ps, TNS       0.0 ps, hold WNS    1.3 ps
    fast     setup WNS   318.4 ps, TNS       0.0 ps, hold WNS   -5.6 ps
    flavour swaps for hold: 17
    after the swaps:
    slow     setup WNS    14.4 ps, TNS       0.0 ps, hold WNS    7.5 ps
    fast     setup WNS   318.4 ps, TNS       0.0 ps, hold WNS    2.1 ps

A first run of that trial stopped with a Tcl error on a line that had no
fault, because the script was being rewritten while the tool read it. Run
again unchanged, it passed.

route-11: routing of cts-7, without rows in the gaps
----------------------------------------------------

route-11 is the routing and finish of ``make signoff`` at 894b199 in a
fresh clone, on cts-7 (``cts.rst``), whose placement has no rows in the
gaps between register file pairs (``place.rst``, place-10). The first pass
of global routing left 776 overflow and 415 markers, against route-10's
1,283 and 779. The egress pairs are now nearly clean (13 markers); the
congestion moved to the second ingress pair, over and beside the register
file ``ing e1`` (x 60 to 70 um) from y 80 to 140 um: 167, 83 and 70
markers in the 20 um bins at (60, 100), (60, 120) and (60, 80) um, and 44
at (40, 120). By layer: M4 443, M6 212, M2 109 overflowed edges. The
nets there are mostly repair buffers' nets, the ingress dequeue copy's
data (``ing_d0_data``) and the drop counters' load and gated clock nets.
After the two repair rounds setup at SS was -11.1 ps (route-10: -27.3)
and hold +18.0 ps at SS and +5.0 ps at FF; no antenna violation was found.

The detailed route ran 11 rounds in 1 h 29 min, with a peak of 36 GB::

    round     0       1       2      3      4    5    6    7    8    9   10   11
    markers  66,038  24,297  22,982  3,667  1,438  935  565  555  380  327  206  130
    minutes    15.2    16.1    14.5    9.8    3.3  2.2  1.9  1.7  3.7  3.3  6.0  9.7

The round times are those of its repeat in ``make signoff`` at f808d9c,
which gave the same markers in every round. The last rounds grow slower
again, as in route-7, on the crowded second ingress pair.

It ended with 130 markers, against route-10's 50, so the route was still
converging when the cap stopped it. The finish stage then read::

    slow     setup WNS    17.8 ps, hold WNS   13.3 ps
    typical  setup WNS   251.9 ps, hold WNS    5.6 ps
    fast     setup WNS   326.4 ps, hold WNS   -0.1 ps
    typical  worst register clock slew 64.3 ps

The port registers lie 21.1 ps at SS from the mean arrival. The ECO's
flavour swaps (target 2 ps) made 6 swaps for hold and took FF hold to
+2.2 ps on the finish stage's extraction; sign-off's own extraction then
read -0.4 ps at FF on one scan hop (signoff-12, ``signoff.rst``). The
target is now 5 ps.

``scripts/macro_crossings.py`` on route-10's finish DEF counted the routed
M6 wires crossing the register file columns: 340 at x = 45 um (ingress),
375 at 117 um, 394 at 150 um and 395 at 170 um. Over a register file only
M6 runs east and west below the power layers, so each column of files is
a wall that only that layer crosses.

The second ingress pair's wall
------------------------------

``scripts/gap_nets.tcl`` counts the nets whose pins lie on both sides of a
gap between register file pairs and all inside the register files' band
(y 96.2 um and up), which can be routed only over a register file, on M6,
or around the band. On cts-7's database (``make signoff`` at f808d9c in a
clean clone, which repeated place-10, cts-7 and route-11's global route
figure for figure)::

    gap x  48.9 to  60.9 um (ingress d0 to ingress e1): 464 nets
    gap x 101.6 to 113.1 um (ingress d1 to egress e0):   94 nets
    gap x 153.8 to 165.8 um (egress d0 to egress e1):   233 nets

At both spaces about 200 of these nets are the tables' own buses, which
the pairing makes cross: the enqueue copy ``e1`` and the dequeue copy
``d0`` are each written from the other channel (120 nets join ingress
``d0``, 114 and 93 join egress ``e1`` and ``d0``), and the dequeue
writeback row feeds the other port's bypass (37 ingress, 34 egress). The
ingress gap carries about 230 nets more, which join unnamed adder and
compare logic (MAJx2 70, OA211x2 88, AO21x1 195 against 133, AND2, NOR2,
OA21) and repair buffers (157 BUFx2 against 88): logic of the ingress
front and admission units placed in both channels. Both channels are
about half full of cells (47% and 54% of the band's area in the ingress
channels, 50% and 46% at egress), and 234 drop-counter flops also stand in
the second ingress channel. The next change to try is to keep that
logic on one side of the wall, or below the band, where every layer runs
east and west; it has not been tried.

eco-11: hold to 5 ps by flavour swaps
-------------------------------------

``make signoff`` at f808d9c in a clean clone repeated route-11 and its
finish figure for figure (the same 130 markers, setup +17.8 ps at SS and
hold -0.1 ps at FF on the finish stage's extraction). Its ECO stage, with
the swaps' hold target raised from 2 to 5 ps, made 79 swaps, all for hold,
and no other edit (``make eco`` with ``ECO_CELLS=0``)::

    before the swaps, with the finish stage's parasitics:
    slow     setup WNS    17.8 ps, TNS       0.0 ps, hold WNS   13.3 ps
    fast     setup WNS   326.4 ps, TNS       0.0 ps, hold WNS   -0.1 ps
    flavour swaps for hold: 79
    after the swaps:
    slow     setup WNS    14.2 ps, TNS       0.0 ps, hold WNS   18.1 ps
    fast     setup WNS   326.4 ps, TNS       0.0 ps, hold WNS    5.0 ps

Sign-off's own extraction then read +4.1 ps at FF (signoff-13), 0.9 ps
below the stage's figure; with the target at 2 ps (signoff-12) it had read
-0.4 ps against +2.2. The worst register clock slew at TT stays 64.3 ps
on the leaf net of ``u_stats.g_space[0].g_entry[56]``, which no swap
touches: the tree's buffers stay LVT, as the clock tree's plan asks.

The 130 markers that sign-off reads (``signoff.rst``) lie in x 56.7 to
69.4 um, y 63 to 108 um, 126 of them in x 60 to 70 um, y 80 to 110 um:
under the lower east corner of the register file ``ing e1`` (x 60.9 to
69.3 um, from y 97.4 um up), whose pins face the second ingress channel,
and along that edge. By kind: 46 shorts (M6 15, M4 14, M2 9, M3 6, M5 2),
42 end-of-line rules on M2 to M6, 27 metal spacing on M2 to M5, and 7 cut
rules on V3 to V5; 32 of them name a supply net. The nets are mostly
repair buffers', the ingress read data (``ing_d0_data``) and drop-counter
gated clocks.

route-12 (trial): detailed routing resumed on route-11's database
-----------------------------------------------------------------

A trial, not part of the flow, read route-11's routed database
(``5_2_route.odb`` of ``make signoff`` at f808d9c) and ran
``detailed_route -droute_end_iter 30`` on it at 12 threads, to carry on
from its 130 markers. The router does not resume: it read the stored
guides (1,122,386), ran pin access and track assignment for the whole
design again and started iteration 0 over every worker, and 1.5 minutes
into that iteration it stopped::

    [ERROR DRT-1231] Pin u_stats.g_space\[1\].increment\[107\]$_SDFF_PN0_/SE does not have access point

on a pin that nothing had touched. This is the same stop that the ECO's
cell edits met on route-9 (``ECO on route-9``), so it comes
from routing again over a routed database, not from the edits. The rounds
that route-11 lacked therefore run in the main route: ``make route`` now
stops after iteration 22 at most (``DETAIL_ROUTE_ROUNDS``), or earlier
once the route is clean (route-13).

The slow clock leaf of route-11
-------------------------------

The three register clock pins over 60 ps at TT (64.3 ps) hang on the leaf
net ``clknet_2_3__leaf_u_stats.g_space[0].g_entry[56].gated_clock``, a
BUFx16f at (70.6, 84.2) um driving 9 flops spread over x 51.6 to 92.5 and
y 76.0 to 98.4 um, the slow ones at the west end near (51.5, 75.9) um.
Its placement estimate in the route-split stage was 38.1 ps at SS, under
that stage's split limit of 50 ps; only 7 leaf nets were estimated above
it. In the finish DEF the net is routed with 34.1 um on M2 and 34.3 um on
M3, and 17.8, 14.8 and 4.6 um on M4 to M6, where its siblings use 2.4 to
12.4 um of M2: it runs through the crowded spot under ``ing e1`` on the
two most resistive routing layers. A lower split limit would have to go
below 38 ps, where 269 of the 2,661 leaf nets lie, so the slew follows the
spot's congestion rather than the split limit.

Where the ingress congestion comes from
---------------------------------------

``scripts/route_trial.tcl`` runs the first pass of the route-global
stage alone (same layers, adjustments and one round of congestion repair,
the gated clock branches without their non-default rule) on any database
and counts the overflow markers in 20 um bins and in a window, by default
x 45 to 75 um, y 55 to 115 um under ``ing e1``. On cts-7's split database
(``4_2_split.odb`` of signoff-13's build) it gives route-11's first pass
exactly: 776 overflow, 415 markers, 234 of them in the window. On place-10,
the same placement before the clock tree::

    database              overflow   M2    M4    M6   markers   in the window
    place-10 (3_place)        48     21    25     2       48          10
    cts-7 (4_2_split)        776    109   443   212      415         234

So the congestion is born in the clock tree stage. In the window the
stage adds 303 clock buffers (89.7 um2) and 181 hold buffers (13.2 um2)
to about 1,090 um2 of cells, and their nets route on M4 to M7, the
layers that cross the register file band. Over the whole design the tree
has 3,635 clock buffers (997 um2, 6.8% of the cell area), 1,394 of them
(404 um2) under the 256 clock gates of the drop-counter entries. The tree
builder's log shows why: each entry's gate drives 33 sinks spread over a
median of 80.2 x 47.3 um (at most 110.9 x 68.0 um), because the counters
are placed bit-sliced, each bit of all entries next to its read select and
its group's incrementer, so every entry's clock reaches across 32 bit
slices and gets a two-level H-tree of its own. The slow clock leaf of
route-11 is one of these trees.

Among the nets named in the 215 markers of route-11's last global
congestion report inside the window, repair buffers' nets are named 1,108
times, synthesized nets 585, the ingress read data ``ing_d0_data`` 382,
clock nets 312 and drop-counter value nets 161.

What follows from this: fewer and more local clock buffers under the
drop-counter gates, and the clock's lower layers kept out of the band's
foot. Two probes of the tree builder on place-11 (tree step only, not
repaired or routed) left the gated trees as they were: with
``-sink_clustering_size 30 -sink_clustering_max_diameter 100``, and with
``-sink_buffer_max_cap_derate 0.02``, each of the 691 trees the builder
made still stopped at 15 sinks a leaf (CTS-0032), as in cts-7; the
first changed only the ungated tree's clustering. A gate per byte of an
entry, which is an RTL change, is not tried. A
placement trial with sites held back at the foot of the ingress wall is
in ``place.rst``.

route-13: the detailed route run to iteration 22
------------------------------------------------

route-13 is ``make route`` at f1df858 on route-11's global route
database (the route-global stage did not run again, since its inputs were
unchanged), with the detailed route's cap raised from iteration 11 to
iteration 22. Iterations 0 to 11 gave route-11's markers exactly; the
rest went on, the last five in the router's "guides tiles" and "stubborn
tiles" modes::

    iteration  12   13   14   15   16   17   18   19   20   21   22
    markers    87   80   80   80   28   29   23   17   16   16   11
    minutes   6.2  5.1  5.1  4.9  5.3  2.3  2.2  1.7  2.2  2.4  5.5

The whole stage took 2 h 15 min (iterations 0 to 2 ran beside a trial
placement of 8 threads and took 15.3, 18.2 and 16.4 minutes). It ended
with 11 markers, all in x 66.0 to 69.3 um, y 85.8 to 104.7 um: six M6
shorts over the east edge of ``ing e1`` (y 103.2 to 104.7 um), five of
them with an ingress read data net (``ing_d0_data``), three M2 shorts and
an M3 short to VDD, and an M3 spacing marker to VSS, below it at y 85.8 to
91.0 um. No antenna violation was found.

The finish stage read the same timing as route-11 within 0.1 ps (setup
+17.7 ps at SS, hold -0.1 ps at FF before the ECO) and a worst register
clock slew of 64.5 ps at TT. The ECO's flavour swaps made 80 swaps for
hold (eco-13) and ended at +13.8 ps of setup at SS and +5.0 ps of hold at
FF on the finish stage's extraction; sign-off read +13.8 and +4.1 ps
(signoff-15, ``signoff.rst``).

route-14: global route of the flow at beacb2e
---------------------------------------------

``make route-global`` of the flow as committed at beacb2e (the foot
hold-back and the tree's repair in a session of its own), run in a clone
at 8 threads: place-11 and cts-8 repeated figure for figure (placement
setup +7.6 ps; after the tree's repair -10.6 ps at SS and +0.4 ps hold at
FF), the route-global stage split 16 more clock leaf nets, and its first
pass overflowed by 422 (M2 67, M4 239, M6 113), 154 markers, against
route-13's 776 and 415. After the two repair rounds::

    slow     setup WNS    -5.6 ps, TNS     -13.5 ps, hold WNS   13.6 ps
    fast     setup WNS   253.7 ps, TNS       0.0 ps, hold WNS    5.0 ps

(route-13's global route: -11.1 ps and -57.4 ps at SS, +18.0 ps and
+5.0 ps hold). No antenna violation was found. The detailed route of this
database has not run: the global route still overflows, and the detailed
route takes about 2 h 15 min, more than the time left for it.

route-14: the detailed route
----------------------------

``make signoff SIGNOFF_ARGS=--record`` at e4cbc36 (whose flow files equal
beacb2e's) ran in a clone at 12 threads on route-14's global route, so
that it started at the detailed route. The route ended clean after
iteration 13, in 1 h 05 min (iterations 0 to 2 ran beside a global route
stage of 3 threads)::

    iteration    0      1      2     3    4    5    6   7   8   9  10  11  12  13
    markers  64823  22394  19134  2628  803  273  132  86  47  24   6   4   4   0
    minutes   14.1   15.6   13.6   8.3  3.2  1.3  0.8 1.0 3.9 0.9 0.5 0.3 0.2 0.8

route-13, on route-11's global route, had 130 markers after iteration 11
and 11 after iteration 22. No antenna violation was found. The finish
stage read 91,145 cells (14,747 um2, 63.1%) and, on its own extraction::

    slow     setup WNS    21.7 ps, TNS       0.0 ps, hold WNS  -13.4 ps
    typical  setup WNS   259.5 ps, TNS       0.0 ps, hold WNS   -9.1 ps
    fast     setup WNS   332.5 ps, TNS       0.0 ps, hold WNS   -9.2 ps

and a worst register clock slew of 83.0 ps at TT. The ECO's flavour swaps
(68, for hold) brought hold to -0.1 ps at SS and -5.3 ps at FF, where one
endpoint is left: ``scan_in[1]`` through its port buffer (a BUFx2 already
of the slowest flavour) to ``u_ing_pool.port_limit[279]$_DFF_P_/SI``, the
first flop of a chain, with 14.3 fF of wire between them and a capture
clock 35 ps later than the launch. Every other hold endpoint has 5 ps or
more. Six register clock pins are over 60 ps at TT, on three drop-counter
leaf nets of ``u_stats.g_space[1]``; the worst, 83.0 ps, is
``u_stats.g_space[1].g_entry[72].value[6]`` at (160.5, 65.3) um on the
leaf of ``g_entry[72]``, whose BUFx12f stands at (183.9, 79.4) um and
whose other 8 flops spread over x 160 to 195 um; the other two leaves
read 60.2 to 61.4 ps. Both need added cells, which only the ECO's cell
edits make (eco-14).

route-15 (trial): global route of cts-9
---------------------------------------

``make route-global`` at 3 threads in the clone of cts-9 (the flow of
beacb2e with half the sites also held back beside the pins of ``ing e1``,
``place.rst``), beside route-14's detailed route; 26 min, 4.0 GB at
most. First pass 213 overflow and 87 markers, then::

    before repair           slow setup WNS  -66.8 ps, TNS -43186.8 ps, hold  -9.8 ps; fast hold -29.1 ps
    after repair round 1    slow setup WNS  -19.6 ps, TNS   -113.5 ps, hold  +9.7 ps; fast hold  +4.9 ps
    after repair round 2    slow setup WNS  -18.0 ps, TNS    -84.6 ps, hold  +9.7 ps; fast hold  +5.0 ps

The worst path at SS after the repair runs from
``u_ing_pool.gen_pool[0].shared[3]`` through 32 cells to
``u_ing_adm.shared_room[15]`` (-18.1 ps by global-route parasitics);
route-14 ended its repair at -5.6 ps. The repair rounds report no
overflow of their own, so ``scripts/route_trial.tcl`` routed each
repaired global-route database again from its first pass, for a like
comparison::

    database                  overflow  markers  in the spot (x 45 to 75, y 55 to 115 um)
    route-13 (f1df858)             784      491  234
    route-14 (beacb2e)             380      120   49
    route-15 (trial)               232       69   22

route-14's detailed route then ended clean, so the trial's routability
gain is not needed for routing; its detailed route has not run.

eco-15: the ECO's cell edits on route-14
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at 95e2cc6, which turned the ECO's
cell edits on by default and capped their detailed route at 22 rounds,
ran in a clone whose build was a copy of signoff-16's, so that it started
at the ECO. A first run, started beside signoff-16's ``signoff run``, was
killed by the kernel for memory in its first routing round (the router
held 31 GB, sign-off's routing check 10 GB more). Run again alone, the
ECO read the finish stage's parasitics, made the same 68 flavour swaps as
eco-14, and then::

    clock leaf nets split for slew: 10
    clock buffers upsized for slew: 3
    repair_timing -hold: 27 endpoints from -16.0 ps, 35 hold buffers
    cells new, resized or moved: 48, nets rerouted with their neighbours': 412
    detailed route attempt 1 stopped on 1 pins without access, 17 nets around them ripped up
    detailed route attempt 2 stopped on 1 pins without access, 15 nets around them ripped up
    detailed route markers after the ECO: 1704

Both stops were DRT-1231 on the scan enable pin of a drop-counter flop
that nothing had touched (``g_space[0].g_entry[105].value[20]`` in round
0, ``g_space[1].g_entry[96].value[22]`` in round 2). The third attempt's
rounds read 6,003, 2,392, 2,112, 1,803, 1,736, 1,709, 1,707, 1,706 and
1,704 markers; from round 8 to round 22 each took 7 s and left the 1,704
as they were (40.9 GB at most). The markers lie around the split leaves:
1,357 of them in x 120 to 200 um, y 60 to 100 um, 771 shorts on M2 to M7,
mostly with the supplies and with the parent nets of the split leaves
(``clknet_0_u_stats.g_space[1].g_entry[8].gated_clock`` and others). On
that route's extraction the worst register clock slew was 72.0 ps at TT
and hold read -35.0 ps at SS and -48.1 ps at FF, on scan hops into the
split leaves of ``g_entry[75]`` and ``g_entry[8]``: the repair had timed
the new nets with wire load models (EST-0027), and their routes are
shorted. The run was stopped in its ``signoff run``, and the cell edits
are off by default again (31b4cce). This is the third ECO with cell edits
that did not route (route-9: DRT-1231; route-10: about 5,600 markers;
eco-15).

A flavour swap of the capture flop alone does not mend the hold miss of
eco-14. On the final database of signoff-16 with the finish stage's
parasitics, a trial (not in the flow) swapped
``u_ing_pool.port_limit[279]$_DFF_P_`` in place and read hold at its scan
input at FF: SDFHx1 LVT -5.3 ps (as built), RVT -1.6 ps, SLVT -11.1 ps;
the larger SDFHx4 RVT read +4.3 ps, but a larger flop has another
outline and needs routing. Setup at the flop stayed above 296 ps in each
case. Sign-off read this endpoint 1.4 ps worse than the finish stage's
extraction.

eco-16 (trial): the ECO's cell edits with a whole detailed route
----------------------------------------------------------------

A trial, not in the flow: ``make eco ECO_CELLS=1`` with
``ECO_REROUTE_ALL=1`` in a clone of 31b4cce whose ``flow/eco.tcl``
(uncommitted) drops every signal wire after the edits' incremental global
route, so that the detailed route runs over the whole design from the
stored guides; the build was a copy of signoff-16's. The edits were
eco-15's (68 swaps, 10 leaf splits, 3 buffers upsized, 35 hold buffers;
91,554 nets' wires dropped). The detailed route ended clean after
iteration 13, in 1 h 20 min (40.7 GB at most)::

    iteration    0      1      2     3    4    5    6   7   8   9  10  11  12  13
    markers  64677  21509  18828  2305  724  170  121  98  60  60  36   3   3   0

So routing converges this way. Timing did not, on the stage's own
extraction::

    slow     setup WNS    20.7 ps, TNS       0.0 ps, hold WNS  -25.2 ps
    typical  setup WNS   260.5 ps, TNS       0.0 ps, hold WNS  -34.3 ps
    fast     setup WNS   333.7 ps, TNS       0.0 ps, hold WNS  -39.8 ps

and the worst register clock slew was 74.1 ps at TT (83.0 before). The
latest register clock arrival at SS rose from 362.0 to 383.9 ps: the
split leaves' copies hang on their parent nets farther out, so their
flops are clocked later, and scan hops into them miss hold; the hold
repair had timed the new nets with wire load models (EST-0027), so it did
not see this. No sign-off ran on it. The split as written (a clone of the
leaf buffer at the centroid of the far half of its flops, on the same
parent) is therefore not the fix for the slow leaves.
