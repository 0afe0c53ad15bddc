Sign-off runs
=============

signoff-26: the flush mend on the grid clear of the pin edges, signed off
-------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at 34e8c88 (RTL of efada5d, the grid
of 4cafc5e, the ECO and views of 19379af), in a fresh clone whose build
folder held that clone's own stages up to the global route: ``make finish``
at 749aa89 had run synthesis to the global route and stopped on the global
route stage's guard, which 34e8c88 moved from 30 to 40 ps (``route.rst``,
route-22). This invocation ran the detailed route (route-22), the finish,
eco-25, the views, every own check and ``signoff run`` whole in 3 h 26 min
(15:27 to 18:53 UTC; largest process 35.8 GB, the detailed route). Stages:
detailed route 75 min, finish 4 min, ECO 88 min, views 11 min, own checks
and ``signoff run`` 28 min. The own checks all passed: 0 banned masters in
the synthesized netlist, the final netlist and the final database; SLVT
16.8% synthesized and 13.6% final; 407 south pins in order; floorplan;
four-state 60,545 checks in each of two runs; scan shift through 17 chains
in the order of the hand-off set; hand-off set, 18 files. The verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/afc_engine.toml --release --out
build/release_signoff_26`` on the same build, started once the views were
written and run beside the own checks and ``signoff run``::

    SIGNOFF PASS afc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold in both modes at every corner::

    setup  func   SS +0.9 ps    TT +292.9 ps   FF +394.8 ps (output pfc_pause[126])
    setup  shift  SS +731.0 ps  TT +841.0 ps   FF +900.5 ps
    hold   both   SS +17.8 ps   TT +9.1 ps     FF +5.0 ps

Worst paths::

    setup func SS  u_stats.g_space[0].increment[90] to g_entry[91].value[12]/D
    hold  SS       u_stats.g_space[1].g_entry[122].value[7] to g_entry[68].value[7]/SI
    hold  TT       u_cp.gen_countdown[36].queue_count[4] to gen_countdown[16].queue_count[3]/SI
    hold  FF       u_stats.g_space[0].g_entry[10].value[10] to g_entry[12].value[10]/SI

The setup margin at SS, +0.9 ps, is the thinnest of any signed-off run: the
drop counters' increment broadcast into entry 91 had no flavour swap left
that helped (eco-25). No scan input and no descriptor input is among the
worst hold paths: eco-25 read them as sign-off does (``route.rst``). Clock
slew 56.3 ps at TT (limit 60), at ``u_stats.g_space[0].g_entry[118].value[15]``,
0 of 15,888 pins over. Port registers 26.8 ps from the mean at SS (limit
57.1). Electrical: 0 pins over, worst slew 311 ps at SS against 320.
Routing 0 violations, 0 shorts, 0 opens of 91,370 nets; DRC 0 judged
markers (258 rules on 62 of 308 windows; 58,626 markers in 15 rules that
stock blocks also break); LVS 0 shorts and 0 opens. IR drop 1.42% (9.95 mV)
on VDD and 1.54% (10.8 mV) on VSS, both at ``ing e0``. Power 68.64 mW at TT
on the workload. Gate-level simulation passed 24 of 24 runs, on the
synthesized and the final netlist, from three random starts and from all
ones.

====================================  ===============  ===============
Figure                                signoff-24       signoff-26
====================================  ===============  ===============
first global pass overflow            171 (22)         185 (53)
(markers)
detailed route, clean after           iteration 7      iteration 16
setup at SS, func                     +22.5 ps         +0.9 ps
hold SS / TT / FF                     +15.1 / +9.7 /   +17.8 / +9.1 /
                                      +3.5 ps          +5.0 ps
clock slew at TT                      55.1 ps          56.3 ps
port registers at SS                  25.8 ps          26.8 ps
IR drop VDD / VSS                     1.30% / 1.43%    1.42% / 1.54%
power at TT                           68.44 mW         68.64 mW
synthesized cells                     76,534           76,607
final cells                           89,387           90,594
cell area                             14,550.5 um2     14,697.1 um2
die                                   214.272 x        214.656 x
                                      133.920 um       134.160 um
routed wire                           1.005 m          0.989 m
ECO                                   56 min           88 min
====================================  ===============  ===============

The synthesis of efada5d has 73 more standard cells than that of aa03c45
(76,599 against 76,526), which took the floorplan's smallest 1.6:1 die
that holds the core at 54% one step up, to 28,798.2 um2 against the
outline goal of 28,800. ``runs/signoff.csv`` holds this run's figures. The
layout picture of the final database is ``runs/signoff26.png``
(``scripts/layout_picture.tcl``, reduced to 800 pixels with ImageMagick's
``convert``).

signoff-25: the register-file straps clear of the pin edges, failed
-------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at 6918e85 (e7275c8 with the grid change of 4cafc5e: RTL of aa03c45, the flow
of da530b5 with the register-file M5 straps as seven pairs from 0.78 um),
in a fresh clone whose build folder held signoff-24's synthesis, floorplan
and pins with matching stamps. It ran every stage from the grid on
(place-21, cts-21, route-21, eco-24), the views, the own checks and
``signoff run`` in 3 h 55 min (09:05 to 13:00 UTC, largest process
37.6 GB). The own checks passed, and sign-off failed on two checks::

    FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 7 pins over; worst place20091/A 0.3249 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed
        fail hold/func/SS: -0.003419 ns, scan_in[8] to u_stats.g_space[0].g_entry[77].value[0]$_DFF_P_/SI
        fail hold/func/FF: -0.004719 ns, scan_in[13] to u_stats.g_space[0].g_entry[48].value[21]$_DFF_P_/SI
    SIGNOFF FAIL afc_engine (not signed off): 26 passed; failed: slack, electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The same holds in shift mode. Both misses are of the kind that the ECO
leaves to sign-off: the ECO counts slew misses without mending them, and
its own extraction read the scan input paths 8 to 10 ps better than
sign-off (``route.rst``, eco-24). ``runs/signoff.csv`` keeps signoff-24's
figures, since --record wrote a failed run's.

====================================  ===============  ===============
Figure                                signoff-24       signoff-25
====================================  ===============  ===============
first global pass overflow            171 (22)         125 (10)
(markers)
detailed route, clean after           iteration 7      iteration 9
setup at SS, func                     +22.5 ps         +22.3 ps
hold, worst corner                    +3.5 ps (FF)     -4.7 ps (FF)
clock slew at TT                      55.1 ps          51.9 ps
slew misses at SS                     0                7, by up to
                                                       4.9 ps
IR drop VDD / VSS                     1.30% / 1.43%    1.42% / 1.53%
power at TT                           68.44 mW         68.34 mW
final cells                           89,387           88,917
cell area                             14,550.5 um2     14,511.1 um2
routed wire                           1.005 m          1.002 m
ECO                                   56 min           55 min
====================================  ===============  ===============

The seven straps per register file in place of eight raised the drop at
``ing e0`` by about 0.1 point on each rail, well inside the 2.5% limit.
The layout picture of the final database is ``runs/signoff25.png``
(``scripts/layout_picture.tcl``, reduced to 800 pixels with ImageMagick's
``convert``).

signoff-24: the repaired RTL, signed off
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at ec4d92a (RTL of aa03c45, flow
of da530b5), in a fresh clone whose build folder held route-20's stages
up to the global route (``route.rst``, route-20). Those stages kept their
stamps, since the content of their inputs is the same as main's, and this
invocation ran the detailed route (route-20, clean after iteration 7), the
finish, eco-23, the views, every own check and ``signoff run`` whole in
2 h 47 min (03:05 to 05:53 UTC; largest process 35.5 GB, the detailed
route). Stages: detailed route 1 h 09 min, finish 5 min, ECO 56 min, views
9 min, own checks and ``signoff run`` 28 min. The own checks all passed: 0
banned masters; SLVT 17.6% synthesized and 13.1% final; 407 south pins in
order; floorplan; four-state 60,545 checks in each of two runs; scan shift
through 17 chains in the order of the hand-off set; hand-off set, 18
files. The verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/afc_engine.toml --release --out
build/release_signoff_24`` on the same build, afterwards and alone::

    SIGNOFF PASS afc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold in both modes at every corner::

    setup  func   SS +22.5 ps   TT +296.0 ps   FF +342.1 ps
    setup  shift  SS +704.5 ps  TT +822.3 ps   FF +885.7 ps
    hold   both   SS +15.1 ps   TT +9.7 ps     FF +3.5 ps

Worst paths::

    setup func SS  u_stats.g_space[0].increment[95] to g_entry[95].value[29]/D
    setup func TT  pfc_pause[126] to the output pfc_pause[126]
    setup func FF  pfc_pause[126] to the output pfc_pause[126]
    hold  SS       u_stats.g_space[1].g_entry[44].value[7] to g_entry[47].value[7]/SI
    hold  TT       u_cp.gen_countdown[62].queue_count[2] to gen_countdown[58].queue_count[2]/SI
    hold  FF       u_prof.g_profile[2].hysteresis[7] to u_ing_adm.deq_hyst3[7]/D

The TT and FF setup figures are those of the output ``pfc_pause[126]``;
the worst register endpoint at TT and FF is
``u_egr_adm.pool_shared_room[19]`` (+314.0 and +447.3 ps). The FF hold
endpoint, +3.5 ps, is a functional input, the profile's hysteresis into
the ingress admission's dequeue stage; the ECO's own extraction read it at
+2.1 ps and left it, since its last pass stops when no slack is negative.
Clock slew 55.1 ps at TT (limit 60), at
u_stats.g_space[0].g_entry[9].value[15], 0 of 15,888 pins over. Port
registers 25.8 ps from the mean at SS on clk_core (limit 57.1, plan 30),
22.1 ps at TT and 20.4 ps at FF; clk_csr 3.9 ps at SS. Routing 0
violations, 0 shorts, 0 opens; LVS 0 shorts, 0 opens; DRC 0 judged
markers (258 rules on 62 of 308 windows; 57,609 markers in 15
stock-broken rules not judged). IR drop 1.30% on VDD (9.1 mV) and 1.43% on
VSS (10.0 mV), both at ``ing e0``. Power 68.44 mW at TT on the bench
workload. 89,387 cells, 14,550.5 um2, 62.1%; die 28,695.3 um2; wire 1.005
m. The figures are in ``signoff.csv``; the layout picture is
``runs/signoff24.png`` (``scripts/layout_picture.tcl``, reduced to 800
pixels with ImageMagick's ``convert``).

====================================  ===============  ===============
Figure                                signoff-23       signoff-24
====================================  ===============  ===============
RTL                                   before repairs   aa03c45
die                                   28,798.2 um2     28,695.3 um2
global route overflow, first pass     207              171
detailed route, clean after           iteration 12     iteration 7
setup at SS, func                     +14.9 ps         +22.5 ps
hold at FF                            +4.7 ps          +3.5 ps
clock slew at TT                      54.8 ps          55.1 ps
port registers from the mean, SS      19.0 ps          25.8 ps
IR drop VDD / VSS                     1.45% / 1.43%    1.30% / 1.43%
power at TT                           67.94 mW         68.44 mW
final cells                           91,290           89,387
routed wire                           1.041 m          1.005 m
ECO                                   1 h 13 min       56 min
====================================  ===============  ===============

Hand-off set of the run (``build/handoff``)::

    afc_engine.gds                     185,160,646 bytes
    afc_engine.lef                          80,754 bytes
    afc_engine.spef                    236,889,405 bytes
    afc_engine.v                        12,569,892 bytes
    afc_engine_func.sdc                    236,862 bytes
    afc_engine_func_fast.lib               438,818 bytes
    afc_engine_func_slow.lib               440,192 bytes
    afc_engine_func_typical.lib            439,383 bytes
    afc_engine_scan_chains.txt             901,276 bytes
    afc_engine_shift.sdc                   210,408 bytes
    afc_engine_shift_fast.lib              422,427 bytes
    afc_engine_shift_slow.lib              423,745 bytes
    afc_engine_shift_typical.lib           422,979 bytes
    approved.txt                             8,703 bytes
    cell_list_command.txt                       76 bytes
    dont_use.txt                             4,929 bytes
    make_cell_list.py                        6,943 bytes
    removed.tsv                              9,635 bytes

signoff-23: M6 and M7 straps at 10.8 um, signed off
----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at 0a030cd, the branch with the M6
and M7 straps at 10.8 um and the chains ordered by nearest neighbour and
2-opt, merged into main afterwards. Its build took signoff-21's synthesis,
floorplan and pins with their stamps (the inputs of those stages are the
same), and ``make route-global`` made place-14, cts-14 and route-17's
global stage (``route.rst``). This invocation ran the detailed route
(route-17, clean after iteration 12), the finish, eco-22, the views, every
own check and ``signoff run`` whole in 3 h 05 min (``/usr/bin/time``:
3:04:39, largest process 38.1 GB, the detailed route). Stages: detailed
route 1 h 20 min, finish 4 min, ECO 1 h 13 min, views 6 min, own checks
and ``signoff run`` 27 min. The own checks all passed: 0 banned masters;
SLVT 15.3% synthesized and 12.6% final; 407 south pins in order;
floorplan; four-state 60,545 checks in each of two runs; scan shift
through 17 chains in the order of the hand-off set; hand-off set, 18
files. The verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/afc_engine.toml --release --out
build/release_signoff_23`` on the same build, afterwards and alone::

    SIGNOFF PASS afc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold in both modes at every corner::

    setup  func   SS +14.9 ps   TT +287.7 ps   FF +416.0 ps
    setup  shift  SS +720.3 ps  TT +835.9 ps   FF +897.7 ps
    hold   both   SS +13.9 ps   TT +9.3 ps     FF +4.7 ps

Worst paths::

    setup func SS  u_ing_pool.pool_size[8] to u_ing_adm.shared_room[15]/D
    setup func TT  u_csr.reg_addr[9] to u_csr.read_data[24]/D
    hold  SS       u_stats.g_space[1].g_entry[12].value[4] to g_entry[112].value[5]/SI
    hold  TT       u_stats.g_space[1].g_entry[50].value[7] to g_entry[92].value[7]/SI
    hold  FF       u_stats.g_space[0].g_entry[99].value[2] to g_entry[59].value[2]/SI

The FF hold endpoint is a scan input between two drop-counter flops, at
+4.7 ps, which the ECO read the same and left, since its last pass stops
when no slack is negative. Clock slew 54.8 ps at TT (limit 60), at
u_stats.g_space[1].g_entry[119].value[11], 0 of 15,873 pins over. Port
registers 19.0 ps from the mean at SS on clk_core (limit 57.1, plan 30),
18.0 ps at TT and 17.9 ps at FF. Routing 0 violations, 0 shorts, 0 opens;
LVS 0 shorts, 0 opens; DRC 0 judged markers (258 rules on 62 of 308
windows; 59,114 markers in 16 stock-broken rules not judged). IR drop
1.45% on VDD (10.2 mV) at the clock buffer ``clock_macro_1_split`` and
1.43% on VSS (10.0 mV) at ``ing e0``. Power 67.94 mW at TT on the bench
workload. 91,290 cells, 14,730.1 um2, 63.1%; die 28,798.2 um2; wire
1.041 m (signoff-21: 1.067 m). The figures are in ``signoff.csv``; the
layout picture is ``runs/signoff23.png``.

====================================  ===============  ===============
Figure                                signoff-21       signoff-23
====================================  ===============  ===============
global route overflow, first pass     422              207
setup at SS, func                     +20.7 ps         +14.9 ps
hold at FF                            +4.9 ps          +4.7 ps
clock slew at TT                      56.0 ps          54.8 ps
port registers from the mean, SS      34.6 ps          19.0 ps
IR drop VDD / VSS                     1.73% / 1.50%    1.45% / 1.43%
power at TT                           68.14 mW         67.94 mW
routed wire                           1.067 m          1.041 m
ECO                                   2 h 05 min       1 h 13 min
====================================  ===============  ===============

Hand-off set of the run (``build/handoff``)::

    afc_engine.gds                     184,877,590 bytes
    afc_engine.lef                          80,746 bytes
    afc_engine.spef                    238,255,573 bytes
    afc_engine.v                        12,563,026 bytes
    afc_engine_func.sdc                    224,337 bytes
    afc_engine_func_fast.lib               438,701 bytes
    afc_engine_func_slow.lib               440,232 bytes
    afc_engine_func_typical.lib            439,338 bytes
    afc_engine_scan_chains.txt             900,501 bytes
    afc_engine_shift.sdc                   215,543 bytes
    afc_engine_shift_fast.lib              423,300 bytes
    afc_engine_shift_slow.lib              424,769 bytes
    afc_engine_shift_typical.lib           423,914 bytes
    approved.txt                             8,703 bytes
    cell_list_command.txt                       76 bytes
    dont_use.txt                             4,929 bytes
    make_cell_list.py                        6,943 bytes
    removed.tsv                              9,635 bytes

signoff-22: views and sign-off again at e3a2eec, on signoff-21's build
-----------------------------------------------------------------------

e3a2eec adds the scan chain order to the hand-off set and to its check, and
places CI's global placement stage without the timing- and
routability-driven modes (``place.rst``). ``make signoff
SIGNOFF_ARGS=--record`` at e3a2eec, in the clone that made signoff-21 and
on its build: every stage through the ECO kept its stamp, because no input
of those stages changed, and the views stage ran again because the
hand-off check is among its inputs. It took 26 min 39 s (largest process
12.1 GB): views 6 minutes, then the own checks and ``signoff run``. The
own checks all passed as in signoff-21, the hand-off set now with 18
files. The verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/afc_engine.toml --release --out
build/release_signoff_22`` on the same build, afterwards and alone::

    SIGNOFF PASS afc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that ``--record`` wrote equal signoff-21's line for line
(``signoff.csv`` unchanged), and every file that both sets hold has the
same size as in signoff-21. The new file::

    afc_engine_scan_chains.txt            900,501 bytes

signoff-21: clean checkout of 0f74e37, signed off and released
--------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 0f74e37 with
``build/`` a link to an empty folder: synthesis, place-13, cts-10, route-16
(``route.rst``), the finish, eco-21 (71 flavour swaps; pass 1 split 8 slow
clock leaves under 21 BUFx4f LVT buffers and added 3 delay buffers, clean
in the fourth route attempt after three DRT-1231 stops; pass 2 added 21
delay buffers, clean), the hand-off set, every own check and ``signoff
run`` whole, in one invocation. It took 6 h 02 min (``/usr/bin/time``:
6:01:51, largest process 39.1 GB, the ECO's detailed route). Stages, all
at one commit: synthesis to scan 4 min, placement 46 min, tree and repair
about 20 min, global route about 40 min, detailed route about 1 h 20 min
(iterations 0 and 1 beside a CI run), finish 3 min, ECO 2 h 05 min, views
8 min, own checks and ``signoff run`` 32 min. The own checks all passed: 0
banned masters in 75,663, 91,198 and the database's 379,051 instances;
SLVT 15.3% and 13.2%; 407 south pins in order; floorplan; four-state
60,545 checks in each of two runs; scan shift through 17 chains; hand-off
set, 17 files. The verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/afc_engine.toml --release --out build/release_signoff``
on the same build, started once the views were written and run beside the
first::

    SIGNOFF PASS afc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup and hold in both modes at every corner (worst of the register and
output checks)::

    setup  func   SS +20.7 ps   TT +271.2 ps   FF +393.9 ps
    setup  shift  SS +704.6 ps  TT +824.5 ps   FF +889.4 ps
    hold   both   SS +12.7 ps   TT +10.3 ps    FF +4.9 ps

Worst paths::

    setup func SS  u_stats.g_space[0].increment[27] to u_stats.g_space[0].g_entry[26].value[22]/D
    setup func TT  u_csr.reg_addr[9] to u_csr.read_data[27]/D
    hold  SS       scan_in[2] to u_egr_pool.port_occupancy[96]/SI
    hold  TT       u_stats.g_space[1].g_entry[25].value[8] to g_entry[82].value[8]/SI
    hold  FF       csr_wdata[18] to u_csr.held_data[18]/D

The FF hold endpoint is a register port input, at +4.9 ps on sign-off's
extraction, where the ECO's own read +5.0 ps and so gave it no delay
buffer. Clock slew 56.0 ps at TT (limit 60), at
u_stats.g_space[1].g_entry[8].value[15], 0 of 15,873 pins over. Port
registers 34.6 ps from the mean at SS on clk_core (limit 57.1), 25.1 ps at
TT, 20.1 ps at FF. Routing 0 violations, 0 shorts, 0 opens; LVS 0 shorts,
0 opens; DRC 0 judged markers (258 rules on 62 of 308 windows; 54,887
markers in 17 stock-broken rules not judged). IR drop 1.73% on VDD
(12.1 mV) and 1.50% on VSS (10.5 mV), both at ``egr e1``, on the grid with
M8 and M9 at 10.8 um (signoff-20: 2.38% and 2.16% at 21.6 um). Power
68.14 mW at TT on the bench workload. 91,190 cells, 14,751.6 um2, 63.1%;
die 28,798.2 um2; wire 1.067 m. The figures are in ``signoff.csv``; the
layout picture is ``runs/signoff21.png`` (``scripts/layout_picture.tcl``,
reduced to 800 pixels with ImageMagick's ``convert``).

Hand-off set of the run (``build/handoff``)::

    afc_engine.gds                    188,733,388 bytes
    afc_engine.lef                         80,746 bytes
    afc_engine.spef                   245,029,479 bytes
    afc_engine.v                       12,558,263 bytes
    afc_engine_func.sdc                   235,096 bytes
    afc_engine_func_fast.lib              438,880 bytes
    afc_engine_func_slow.lib              440,269 bytes
    afc_engine_func_typical.lib           439,404 bytes
    afc_engine_shift.sdc                  227,185 bytes
    afc_engine_shift_fast.lib             423,991 bytes
    afc_engine_shift_slow.lib             425,320 bytes
    afc_engine_shift_typical.lib          424,494 bytes
    approved.txt                            8,703 bytes
    cell_list_command.txt                      76 bytes
    dont_use.txt                            4,929 bytes
    make_cell_list.py                       6,943 bytes
    removed.tsv                             9,635 bytes


signoff-20: route-14 with eco-20 (clock leaves split), signed off
-----------------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at b4270e8, in the main
checkout (the locked limits beside it, so the lock was compared and
passed), on signoff-18's build after ``make eco`` at 33f84ce (eco-20,
``route.rst``: 68 flavour swaps; ten slow clock leaves split under 25
BUFx4f LVT buffers; 23 BUFx2 RVT delay buffers in two passes; both
detailed routes clean), then the views, the own checks and ``signoff
run``. The work tree differed from b4270e8 only in the records under
``runs/`` and a comment of ``scripts/layout_picture.tcl``. The own checks
all passed (0 banned masters in 75,663, 91,201 and the database's 379,042
instances; SLVT 15.3% and 13.2%; 407 south pins; floorplan; four-state
60,545 checks in each of two runs; scan shift through 17 chains). The
verdict::

    SIGNOFF PASS afc_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold in both modes at every corner::

    setup  func   SS +21.7 ps   TT +294.1 ps   FF +407.6 ps
    setup  shift  SS +704.6 ps  TT +825.0 ps   FF +888.4 ps
    hold   both   SS +11.8 ps   TT +9.8 ps     FF +2.0 ps

The worst hold endpoint at FF is a scan hop into a split leaf,
u_stats.g_space[1].g_entry[39].value[30] to
u_stats.g_space[1].g_entry[37].value[30]/SI. Clock slew 53.6 ps at TT
(limit 60; 83.0 in signoff-19), worst at
u_stats.g_space[0].g_entry[72].value[15], 0 of 15,873 pins over. Port
registers 34.7 ps from the mean at SS (limit 57.1; the plan's 30 is
exceeded). Routing 0 violations, 0 shorts, 0 opens; LVS 0 shorts, 0 opens;
DRC 0 judged markers (62 of 308 windows; 50,491 markers of 17
stock-broken rules not judged); IR 2.38% on VDD (16.7 mV), 2.16% on VSS;
power 68.14 mW at TT (macros 50.0, clock 7.6, leakage 1.3); 91,193 cells,
14,752.0 um2, 63.1%; wire 1.067 m. The figures are in ``signoff.csv``;
the layout picture is ``runs/eco20.png``.

signoff-19: route-14 with eco-17, the hold row removed
------------------------------------------------------

``signoff run signoff/afc_engine.toml --record`` at a73892f, on the build
of signoff-18, with the hold row taken off the pending list. Nothing in
the build changed, so every figure equals signoff-18's (below). The verdict::

    SIGNOFF OPEN afc_engine (not signed off): 27 passed; open: clocks

signoff-18: route-14 with eco-17 (delay buffers on the hold miss)
-----------------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at 8049b7a, in the main
checkout (the locked limits beside it, so the lock was compared and
passed), on signoff-16's build: the ECO ran again with its cell edits on
(eco-17, ``route.rst``: 68 flavour swaps, two BUFx2 RVT delay buffers in
front of u_ing_pool.port_limit[279]/SI, a clean detailed route in the
second attempt), then the views, the own checks and ``signoff run``. The
own checks all passed (0 banned masters in 75,663, 91,155 and the
database's 379,146 instances; SLVT 15.3% and 13.2%; 407 south pins;
floorplan; four-state 60,545 checks in each of two runs; scan shift
through 17 chains). The verdict::

    SIGNOFF FAIL afc_engine (not signed off): 26 passed; failed: slack; open: clocks

Slack failed only on its pending row, which had nothing left to cover:
every endpoint met setup and hold in both modes at every corner::

    setup  func   SS +21.7 ps   TT +294.1 ps   FF +406.0 ps
    setup  shift  SS +705.2 ps  TT +825.3 ps   FF +889.7 ps
    hold   both   SS +11.8 ps   TT +10.1 ps    FF +4.1 ps

Clock slew stays open at 83.0 ps at TT (7 pins). Routing 0 router
markers, 0 violations; LVS 0 shorts, 0 opens; DRC 0 judged markers (62 of
308 windows; 50,441 markers of 17 stock-broken rules not judged); IR
2.38% (16.7 mV); power 68.14 mW at TT; port registers 34.6 ps from the
mean at SS; 91,147 cells, 14,747.6 um2, 63.1%.

signoff-17: route-14 at 31b4cce, the pending list brought up to date
--------------------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at 31b4cce, in a clone
whose build was signoff-16's. The ECO stage's inputs had changed (a
comment in ``flow/eco.tcl``, and the round cap in its digest), so the
ECO ran again with ``ECO_CELLS=0`` and made the same 68 flavour swaps,
and the views, the own checks and ``signoff run`` whole followed. The
clone stood where the locked limits could not be found, so the lock was
not compared. The own checks all passed (as in signoff-16), make ended
with status 0, and the verdict is::

    SIGNOFF OPEN afc_engine (not signed off): 25 passed; open: slack, clocks

Every figure equals signoff-16's (``signoff.csv`` is unchanged): routing
and LVS pass with 0 markers, 0 shorts and 0 opens; slack is open on the
one hold endpoint (-6.7 ps at FF) and clocks on the clock slew (83.0
ps at TT), both under their pending rows.

signoff-16: route-14, the flow of beacb2e routed in detail
----------------------------------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` at e4cbc36 (flow files
as at beacb2e) ran in a clone whose build held route-14's stages through
the global route, so that it ran the detailed route (route-14,
``route.rst``), the finish, the ECO's flavour swaps (68 for hold, no cell
edits: ``ECO_CELLS=0`` was the default then), the views, the own checks
and ``signoff run`` whole. The clone stood where the locked limits could
not be found, so the lock was not compared. The own checks all passed
(0 banned masters in 75,663, 91,153 and the database's 379,149
instances, SLVT 15.3% and 13.2%, 407 south pins, floorplan, four-state
60,545 checks in each of two runs, scan shift through 17 chains).
The verdict::

    SIGNOFF FAIL afc_engine (not signed off): 23 passed; failed: routing, lvs, slack; open: clocks

Routing and LVS failed only on their pending rows, which described
route-13 and had nothing left to cover: the router left no marker, the
routing check read 0 violations, 0 shorts and 0 of 91,921 signal nets
open, and LVS traced 0 shorts and 0 opens in the GDS. Slack failed on one
hold endpoint; the clock slew stays open::

    setup/func/SS  +21.7 ps  u_egr_front.enq_index2[3]$_DFF_P_/QN to u_egr_adm.port_room$_DFF_P_/D
    setup/func/TT  +294.1 ps, setup/func/FF +407.1 ps (an output; +419.1 ps between registers)
    setup/shift    +704.9 ps SS, +825.7 ps TT, +889.0 ps FF
    hold/func      -1.5 ps SS, -3.0 ps TT, -6.7 ps FF, all on scan_in[1] to u_ing_pool.port_limit[279]$_DFF_P_/SI, 1 of 33,028 endpoints
    hold/shift     as in func at every corner
    clock slew     83.0 ps at TT (limit 60) on u_stats.g_space[1].g_entry[72].value[6]$_DFF_P_/CLK, 7 of 15,873 pins over

Electrical passed (worst slew 312 ps against 320 at SS), the port
registers lie within 34.4 ps of the mean at SS (limit 57.1), power is
68.14 mW at TT, static IR drop 2.38% on VDD (16.7 mV) and 2.16% on VSS,
and the DRC deck ran 258 rules on 62 of 308 windows with no judged marker
(50,439 markers of 17 rules that stock blocks also break are not
judged). The figures are in ``signoff.csv``; the layout picture is
``runs/route14.png``.

signoff-15: route-13, the detailed route run to iteration 22
------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` at f1df858 in the project's own
build, which held signoff-13's stages up to the global route, so that it
ran the detailed route (route-13, ``route.rst``), the finish, the ECO's
flavour swaps (80 for hold), the views, the own checks and ``signoff run``
whole. The own checks all passed (the same counts as signoff-13: 0 banned
masters in 75,663, 90,872 and the database's instances, SLVT 15.3% and
13.1%, 407 south pins, floorplan, four-state 60,545 checks in each of two
runs, scan shift through 17 chains). The verdict::

    SIGNOFF OPEN afc_engine (not signed off): 25 passed; open: routing, lvs, clocks

Routing reads the router's 11 markers, in x 66.0 to 69.3 um, y 85.8 to
104.7 um at the register file ``ing e1`` (130 in signoff-13); LVS traces 10
shorts from them (24); clock slew is 64.5 ps at TT on the same 3 pins of
the leaf net of ``u_stats.g_space[0].g_entry[56]`` (64.3). Slack::

    setup/func/SS  +13.8 ps  u_stats.g_space[0].increment[52]$_SDFF_PN0_/QN to u_stats.g_space[0].g_entry[54].value[3]$_DFF_P_/D
    setup/func/TT  +302.4 ps, setup/func/FF +412.1 ps (an output; +439.2 ps between registers)
    setup/shift    +746.2 ps SS, +854.2 ps TT, +911.6 ps FF
    hold/func/SS   +17.7 ps  scan_in[14] to u_stats.g_space[0].g_entry[100].value[23]$_DFF_P_/SI
    hold/func/TT   +9.5 ps   u_stats.g_space[0].increment[71]$_SDFF_PN0_/QN to u_stats.g_space[0].increment[40]$_SDFF_PN0_/SI
    hold/func/FF   +4.1 ps   scan_in[2] to u_egr_pool.port_occupancy[291]$_DFF_P_/SI
    hold/shift     as in func at every corner

Electrical passed (worst slew 316 ps against 320 at SS), the port
registers lie within 28.1 ps of the mean at SS, power is 67.95 mW at TT,
static IR drop 2.39% on VDD (16.7 mV) and 2.17% on VSS, and the DRC deck
ran 258 rules on 62 of 308 windows with no judged marker (49,176 markers
of 15 rules that stock blocks also break are not judged). The pending
list was the one of signoff-14, describing route-11. The figures are in
``signoff.csv``.

signoff-14: whole run with the pending list brought up to date
--------------------------------------------------------------

``signoff run signoff/afc_engine.toml --record`` ran whole again on
signoff-13's database, started at 26d92a8, whose flow files equal
f808d9c's and whose pending list has no DRC row and describes route-11.
The locked limits were compared and passed. Every figure equals
signoff-13's, and the verdict is::

    SIGNOFF OPEN afc_engine (not signed off): 25 passed; open: routing, lvs, clocks

The figures are in ``signoff.csv``.

signoff-13: make signoff from a clean checkout at f808d9c
---------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at f808d9c in a fresh clone
whose ``build`` was an empty folder, from the cell list and synthesis to
the GDS, the views, the own checks and ``signoff run`` whole, in 220
minutes (make exit status 2). It repeated place-10, cts-7 and route-11
figure for figure, and its ECO stage made 79 flavour swaps for hold
(eco-11, ``route.rst``). The own checks all passed::

    check_masters: build/flow/results/1_synth.v: 75663 instances, 0 on banned masters
    check_masters: build/flow/final/afc_engine.v: 90872 instances, 0 on banned masters
    check_masters: build/flow/final/afc_engine.odb: 379789 instances, 0 on banned masters
    check_slvt: build/flow/results/1_synth.v: 11555 of 75655 cells SLVT, 15.3% (limit 32%) PASS
    check_slvt: build/flow/final/afc_engine.odb: 11919 of 90864 cells SLVT, 13.1% (limit 32%) PASS
    check_south_pins: PASS: 407 pins in order
    check_floorplan: PASS
    four_state: PASS, 60545 checks (each of two runs)
    scan_shift: PASS, 17 chains

Sign-off passed 23 groups, slack among them: setup and hold are met in
both modes at every corner by sign-off's own extraction::

    setup/func/SS  +14.2 ps  u_stats.g_space[0].increment[52]$_SDFF_PN0_/QN to u_stats.g_space[0].g_entry[54].value[3]$_DFF_P_/D
    setup/func/TT  +302.4 ps, setup/func/FF +412.2 ps
    setup/shift    +744.8 ps SS, +854.0 ps TT, +911.6 ps FF
    hold/func/SS   +16.4 ps  scan_in[14] to u_stats.g_space[0].g_entry[100].value[23]$_DFF_P_/SI
    hold/func/TT   +9.5 ps   u_stats.g_space[0].increment[71]$_SDFF_PN0_/QN to u_stats.g_space[0].increment[40]$_SDFF_PN0_/SI
    hold/func/FF   +4.1 ps   scan_in[2] to u_egr_pool.port_occupancy[291]$_DFF_P_/SI
    hold/shift     as in func at every corner

Electrical passed with no pin over its limit (worst slew 316 ps against
320 at SS), the port registers lie within 28.1 ps of the mean at SS
(limit 57.1), power is 67.95 mW at TT on the workload (macros 50.0, clock
7.4, leakage 1.3), and static IR drop 2.39% on VDD (16.7 mV, at the
register file ``egr e1``) and 2.17% on VSS. The DRC deck ran 258 rules
on 62 of the die's 308 windows and found no judged marker (49,167 markers
of 15 rules that stock blocks also break are not judged); the group
failed only because its row on the pending list, as it stood at
f808d9c, had nothing left to cover. The kit has no antenna rules. The
lock was not compared, since the clone stood where the locked limits
could not be found (signoff-14 compared it). Open::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 24 shorts: VDD to _032858_ to _032991_ to _038288_, VSS to _010499_ to _057328_ to net16543, ...
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 64.339 ps (at most 60), u_stats.g_space[0].g_entry[56].value[31]$_DFF_P_/CLK; 3 of 15873 pins over
    OPEN  routing      4 of 26 items passed
            130 router markers, 126 of them at the register file ing e1 (route.rst)
    SIGNOFF FAIL afc_engine (not signed off): 23 passed; failed: drc; open: routing, lvs, clocks

The layout pictures of route-11 and route-13 are in the history before signoff-15 and signoff-16.

signoff-12: make signoff from a clean checkout
----------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` ran at 894b199 in a fresh clone
with an empty build folder, through place-10, cts-7, route-11 and its
finish and ECO swaps (``place.rst``, ``cts.rst``, ``route.rst``), the own
checks and ``signoff run`` whole, in 233 minutes (make exit status 2). A
first attempt had stopped at placement (DPL-0033, the hard blockage of
92a1739); the second continued from its synthesis in the same build.
Its build folder, and with it the ``signoff.csv`` that ``--record`` wrote
in the clone, were lost with the machine before they were copied, so the
figures below are those read off its log at the time.

The verdict was SIGNOFF FAIL. Passed: size, placement, structure, grid,
design, bench, crossings, equiv, coverage, macros, electrical, parasitics,
corners, gatesim, mutants, power, rtl, ir, exceptions, constrained and sdc.
DRC failed only because its pending row had nothing left to cover: the
deck found no judged marker in the windows it read. Failed: slack, on
hold at FF by 0.4 ps at one endpoint in both modes, ``scan_in[2]`` to
``u_egr_pool.port_occupancy[291]$_DFF_P_/SI``. Open: LVS (24 shorts,
among them supply shorts and ``ing_d0_data[59]``), clocks (64.3 ps at TT
on 3 of 15,873 register clock pins, on ``u_stats.g_space[0].g_entry[56]``)
and routing (4 of 26 items passed; router markers such as a V5 cut short
at (69.3, 108.2) um, over the second ingress pair). The own checks all
ran; the scan shift passed on 17 chains, and the other checks' results
were not copied from the log before it was lost.

signoff-11: whole run after the ECO's flavour swaps
---------------------------------------------------

``make eco ECO_CELLS=0`` at dc6aaa0 ran the ECO's first step on route-10's
finish: 17 flavour swaps slowed the launching cells of hold misses, and no
cell was added or moved (``route.rst``). ``signoff run
signoff/afc_engine.toml --record`` then ran whole on that database,
started at dc6aaa0, with the own checks of ``make signoff`` beside it by
hand (all passed again, SLVT 13.3% of final cells). Setup and hold are now
met in both modes at every corner::

    setup/func/SS  +14.4 ps, u_csr.reg_addr[3]$_DFFE_PP_/QN to u_csr.read_data[19]$_SDFFCE_PN0P_/D
    hold/func/SS   +8.4 ps,  scan_in[3] to u_prof.g_profile[3].min_egress[4]$_DFF_P_/SI
    hold/func/TT   +5.5 ps,  scan_in[8] to u_stats.g_space[0].g_entry[118].value[8]$_DFF_P_/SI
    hold/func/FF   +2.1 ps,  u_stats.g_space[1].g_entry[11].value[16]$_DFF_P_/QN to u_stats.g_space[1].g_entry[76].value[17]$_DFF_P_/SI
    FAIL  slack        36 of 37 items passed, 444 s
            fail pending/*: nothing fails under the pending row afc_engine:slack: remove the row
    SIGNOFF FAIL afc_engine (not signed off): 23 passed; failed: slack; open: routing, drc, lvs, clocks

The run failed only on the slack row of the pending list, which had
nothing left to cover and was removed. With it gone the verdict would be
SIGNOFF OPEN. Routing (52 markers), DRC (3 markers of 2 rules), LVS (16
shorts) and clock slew (87.9 ps at TT on 16 pins) are as in signoff-10,
because the swaps changed no wire. Power is 67.9 mW and static IR drop
2.35%, as before.

signoff-10: whole run on route-10's finish
------------------------------------------

``signoff run signoff/afc_engine.toml --record`` ran whole, in both modes
and at every corner, on the finish stage's database of route-10, started
at 8f85b0e. The ECO stage's flavour swaps had made no change there
(setup was met), and its cell edits did not route, so the final views
were those of the finish stage. The project's own checks ran beside it by
hand, with the commands that ``make signoff`` runs, and all passed:

=============================  ===================================================
Own check                      Result on route-10's finish
=============================  ===================================================
Banned masters                 none in the synthesized netlist, the final netlist
                               or the database
SLVT share                     15.3% of synthesized cells, 13.3% of final cells
South pins                     407 pins in the interface list's order
Floorplan                      pass (starting utilization 54.0%)
Four-state reset               pass, 60,545 checks in each of two runs
Scan shift                     17 chains flush on the final netlist, scan_en
                               settled before every edge
=============================  ===================================================

The verdict was SIGNOFF FAIL with 22 groups passed. Electrical failed only
because its pending row had nothing left to cover, so the row was
removed. Five groups are open on the pending list::

    OPEN  lvs          6 of 7 items passed, 420 s
            fail shorts: 16 shorts: VDD to net17375 to net18261 to net20531, VSS to net15358, ...
    OPEN  slack        34 of 36 items passed, 510 s
            fail hold/func/FF: -0.005587 ns (at least 0), u_stats.g_space[1].g_entry[46].value[11]$_DFF_P_/QN
                 to u_stats.g_space[1].g_entry[69].value[11]$_DFF_P_/SI; 5 of 33028 endpoints miss
    OPEN  drc          3 of 5 items passed, 679 s
            fail rule/M5.S.2: 2 of 'Min. vertical spacing between M5 : 40nm' at (162.20, 93.49)
            fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (153.40, 92.08)
    OPEN  clocks       14 of 16 items passed, 1469 s
            fail slew/func/TT: 87.914 ps (at most 60), u_stats.g_space[1].g_entry[52].value[15]$_DFF_P_/CLK; 16 of 15873 pins over
    OPEN  routing      4 of 24 items passed, 1575 s
    SIGNOFF FAIL afc_engine (not signed off): 22 passed; failed: electrical; open: routing, drc, lvs, slack, clocks

=======================  ==================================  ==================================
Figure                   signoff-9 (route-9)                 signoff-10 (route-10)
=======================  ==================================  ==================================
Router markers           1,515                               52
DRC markers, judged      7 rules, 59 markers                 2 rules, 3 markers
LVS shorts               101                                 16
Setup at SS              -134.8 ps                           +14.4 ps
Hold at FF               -13.1 ps                            -5.6 ps
Clock slew at TT         87.5 ps, 73 pins                    87.9 ps, 16 pins
Data slew                297 pins over 320 ps at SS          none over
Power at TT              67.7 mW                             67.9 mW
Static IR drop           2.35% (16.4 mV)                     2.35% (16.4 mV)
=======================  ==================================  ==================================

Every other group passed: lock, size, structure, placement, design, grid,
macros, bench, crossings, equiv, coverage, parasitics, corners, gatesim,
power, mutants, rtl, ir, exceptions, constrained, sdc and goals. The DRC
deck ran on 62 of the 308 windows, as the command chooses, so the other
windows were not checked. Every open item lies at the egress drop
counters and the register files' channel. The run's figures are in
``runs/signoff.csv`` and the layout picture is ``runs/route10.png``.

signoff-9: whole run on route-9's finish
----------------------------------------

``signoff run signoff/afc_engine.toml --record`` ran whole, in both modes
and at every corner, on the finish stage's database of route-9 (detailed
route capped at 11 rounds, no ECO), started at 59f8fea. The project's own
checks ran before it by hand, with the commands that ``make signoff`` runs,
because that target would have run the ECO stage first. All of them passed:

=============================  ===================================================
Own check                      Result on route-9's finish
=============================  ===================================================
Banned masters                 none in the synthesized netlist (75,663 instances),
                               the final netlist (87,577) or the database
SLVT share                     15.3% of synthesized cells, 11.9% of final cells
South pins                     407 pins in the interface list's order
Floorplan                      pass (starting utilization 54.0%)
Four-state reset               pass, 60,545 checks in each of two runs
Scan shift                     17 chains flush on the final netlist, scan_en
                               settled before every edge
=============================  ===================================================

The verdict was SIGNOFF FAIL, with 22 groups passed. Six groups are open
on the pending list (routing, drc, lvs, slack, clocks, electrical), and
record failed only because its pending row named a record that this run
then wrote (``runs/signoff.csv``), so the row was removed::

    OPEN  lvs          6 of 7 items passed, 338 s
            fail shorts: 101 shorts: VDD to _005601_ to _005666_ to _005860_, ...
    OPEN  electrical   7 of 13 items passed, 448 s
            fail slew/func/SS: 297 pins over; worst u_stats.g_space[0].g_entry[74].value[15]$_DFF_P_/SE 0.4468 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed, 457 s
            fail setup/func/SS: -0.13483 ns (at least 0), u_csr.core_write$_DFFE_PP_/QN to u_stats.g_space[1].g_entry[120].value[13]$_DFF_P_/D; 3652 of 33032 endpoints miss
            fail hold/func/FF: -0.013059 ns (at least 0), u_stats.g_space[1].g_entry[126].value[5]$_DFF_P_/QN to u_stats.g_space[1].g_entry[122].value[5]$_DFF_P_/SI; 41 of 33028 endpoints miss
    OPEN  drc          3 of 10 items passed, 616 s
            note: the deck ran on 62 of the die's 308 windows; --seed draws others
            note: 55747 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  clocks       14 of 16 items passed, 1208 s
            fail slew/func/TT: 87.531 ps (at most 60), u_stats.g_space[1].g_entry[122].value[5]$_DFF_P_/CLK; 73 of 15873 pins over
    OPEN  routing      4 of 39 items passed, 1303 s
    SIGNOFF FAIL afc_engine (not signed off): 22 passed; failed: record; open: routing, drc, lvs, slack, clocks, electrical

=======================  ==================================  ==================================
Figure                   route-6 (two detailed rounds)       route-9 (11 rounds)
=======================  ==================================  ==================================
Router markers           28,845                              1,515
DRC markers, judged      13 rules, M4 spacing alone 1,044    7 rules, 59 markers
LVS shorts               1,104                               101
Setup at SS              -112.6 ps                           -134.8 ps
Hold at FF               -1.1 ps                             -13.1 ps
Clock slew at TT         93.0 ps                             87.5 ps
Worst data slew          415 ps                              447 ps
Power at TT              67.8 mW                             67.7 mW
Static IR drop           2.35%                               2.35% (16.4 mV)
=======================  ==================================  ==================================

Every other group passed: lock, size, structure, placement, design, grid,
macros, bench, crossings, equiv, coverage, parasitics, corners, gatesim,
power, mutants, rtl, ir, exceptions, constrained, sdc and goals. Antenna
has no rules in the kit. The DRC deck ran on 62 of the 308 windows, as the
command chooses, so the other windows were not checked. The routing, DRC
and LVS markers are nearly all in the ingress spot described in
``route.rst``. The setup miss is on the drop counters' clear and increment
paths, where weak cells drive routed wires, and the ECO stage's repair is
meant to close it. The hold misses are scan hops between drop counters.

The run's figures are in ``runs/signoff.csv``. The layout picture of the
database is ``runs/route9.png``.
