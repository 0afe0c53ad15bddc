# Admission and flow-control engine

`afc_engine` accounts one pipe's slice of the shared packet buffer of a
12.8 Tb/s data-center switch in 256-byte cells. Every core cycle it takes an
ingress enqueue, an egress enqueue and a dequeue descriptor from the buffer
manager, and six cycles later returns an admit or drop decision for each
enqueue, under minimum guarantees, dynamic shared thresholds and PFC
headroom. It drives the IEEE 802.1Qbb pause vector of the pipe's sixteen
ports and emits IEEE 802.1Qau congestion notification records. The block is
built flat on ASAP7 with the fab's approved cell list at 875 MHz, around
eight `fakeregfile_128x64` macros.

![placed design, place-8](runs/place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The design passed sign-off **on an assembled build only**: signoff-20
(`make signoff THREADS=12 SIGNOFF_ARGS=--record` at b4270e8, main checkout,
lock compared) reads **SIGNOFF PASS**, 28 groups passed, with every own
check of `make signoff` passing, but its build was made across several
commits (placement, clock tree and global route at beacb2e, detailed route
at e4cbc36, the ECO at 33f84ce, views and checks at b4270e8). No run from a
clean checkout has passed yet, so the design is not signed off. The
specification's outline goal (a die of at most 28,800 um2) was added to the
locked limits after signoff-20; that run's die is 28,798.2 um2. The figures below come from that run unless a row says otherwise;
its build is route-14's finish with the ECO of 33f84ce (eco-20). What is
still open is listed under Open items and in `signoff/pending`: the size
against the plan and the global route's overflow, which sign-off does not
judge as failures, and a few weaknesses of the flow and the tests.

The RTL, the reference model, the testbench, the constraints and every
layout stage are complete at full size, and the RTL is frozen.

The plan's floorplan, two 2 x 2 clusters of register files, could not be
routed on M1 to M7 (route-4, `runs/route.rst`). The register files now
stand in one row of four facing pairs along the north edge, with no rows
in the 12 um gaps between pairs, and the scan chains are ordered by clock
leaf after the tree. Every stage estimates wires with the capacitance and
resistance per um fitted to an earlier run's extraction, and global
placement holds 30% of the sites back over the ingress drop counters and,
from beacb2e on, 35% at the foot of the ingress wall.

The last open sign-off item was clock slew (83.0 ps at TT against 60, on
the far flops of drop-counter leaf nets). The ECO stage now splits each
leaf net that has a register clock pin above 57 ps: the pins more than
20 um from the leaf buffer move to new LVT buffers beside their groups,
hung on the leaf net, and a later pass puts delay buffers in front of the
scan hops that the later clocks made miss hold (eco-20 in
`runs/route.rst`: 25 clock buffers, 23 delay buffers, both detailed routes
clean). Clock slew is 53.6 ps at TT. Hold at FF is +2.0 ps, the thinnest
margin of the design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | signoff-20, b4270e8 |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, 1acc437 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, every mutant and control mutant caught | signoff-20, b4270e8; 1acc437 at freeze |
| Setup at SS with OCV | no negative slack | +21.7 ps in func at SS (TT +294.1 ps, FF +407.6 ps; shift +704.6 ps at SS) | signoff-20, b4270e8 |
| Hold at SS, TT and FF | no negative slack | +11.8 ps SS, +9.8 ps TT, +2.0 ps FF in both modes, after 68 flavour swaps and 23 delay buffers (eco-20) | signoff-20, b4270e8 |
| Clock slew | at most 60 ps at TT | 53.6 ps, 0 of 15,873 clock pins over, after eco-20 split ten drop-counter leaf nets (83.0 ps before, signoff-19) | signoff-20, b4270e8 |
| Port registers | within 5% of the period (57 ps) of the mean arrival, 30 ps in the plan | 34.7 ps at SS (clk_core), over the plan's 30 | signoff-20, b4270e8 |
| Routing | no overflow, no marker | 422 overflow at global route (first pass); 0 router markers after the detailed route's 13 iterations and eco-20's two routes; sign-off's routing check 0 violations, 0 shorts, 0 opens | signoff-20, b4270e8; route-14 and eco-20 in runs/route.rst |
| Layout and logic checks of the final database | pass | placement, macros, grid, size, structure, equiv, rtl, crossings, gatesim, corners, parasitics, electrical, exceptions, constrained, sdc and DRC (258 rules, 62 of 308 windows) pass; LVS (0 shorts, 0 opens), routing, clocks, slack, power and ir pass; the kit has no antenna rules | signoff-20, b4270e8 |
| Logic checks on the clock tree netlist | pass | structure, equiv, rtl, crossings and gatesim pass | `signoff --only` on cts-3's database, 1acc437 |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` in CI on the globally placed database, f808d9c |
| SLVT share | at most 32% | 15.3% of synthesized cells, 13.2% of final cells | own checks of `make signoff`, b4270e8 (and e4cbc36, 31b4cce, 8049b7a) |
| Static IR drop | within 2.5% a rail | 2.38% (16.7 mV) on VDD, 2.16% on VSS | signoff-20, b4270e8 |
| Power | reported | 68.14 mW at TT on the bench workload (macros 50.0, clock 7.6, leakage 1.3) | signoff-20, b4270e8 |
| Banned masters | none | none in the synthesized netlist, the final netlist or the final database | own checks of `make signoff`, f808d9c, f1df858, e4cbc36, 31b4cce, 8049b7a and b4270e8 |
| South pin order | bit for bit | matches, 407 pins | own checks of `make signoff`, f808d9c, f1df858, e4cbc36, 31b4cce, 8049b7a and b4270e8 |
| Scan shift | every chain flushes | 17 chains pass on the final netlist (inverting chains allowed for), `scan_en` settled before every edge | own checks of `make signoff`, f808d9c, f1df858, e4cbc36, 31b4cce, 8049b7a and b4270e8 |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | own checks of `make signoff`, f808d9c, f1df858, e4cbc36, 31b4cce, 8049b7a and b4270e8 |
| Drop-counter saturation | saturates at 0xFFFFFFFF, clears on a write | proved on `afc_stats` alone, four checks; a wrapping copy fails two | `formal/stats_saturation/run.sh`, 2cef896 |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | own checks of `make signoff`, f808d9c, f1df858, e4cbc36, 31b4cce, 8049b7a and b4270e8 |
| Size | about 48,000 cells | 75,655 synthesized, 91,193 final (route-14 with eco-20), at `N_PROFILES` = 4 | signoff-20, b4270e8 |

signoff-16's build held the global route of route-14 (place-11's
placement and cts-8's tree, made by `make route-global` at beacb2e in a
clone); at e4cbc36 it ran the detailed route, the finish, eco-14 (68
flavour swaps for hold, no routing), the views, the own checks and
`signoff run`; at 31b4cce (signoff-17) the ECO's swaps again, with the
same figures; at 8049b7a (signoff-18) the ECO with its delay buffers
(eco-17), the views, the own checks and `signoff run`, whose verdict was
FAIL only because the hold row of the pending list had nothing left under
it; the row was removed for signoff-19. At 33f84ce the ECO ran again with
the clock leaf splits (eco-20), and at b4270e8, with the clock slew row
removed from the pending list, `make signoff` made signoff-20. Earlier
runs are in `runs/runs.rst`.

![routed design after eco-20](runs/eco20.png)

## RTL freeze

The RTL is frozen at commit ffec50e, the last commit that changed `rtl/`.
At freeze the bench, coverage and mutants passed with 100% of lines and
branches covered (`signoff --only lock,design,bench,coverage` at 1acc437)
and 30 of 30 mutants and 20 of 20 control mutants caught (`--only mutants`
on the same testbench). From here on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message, and CI
checks coverage on every landing.

## Open items

`signoff/pending` holds the two items that the specification's targets
leave open although sign-off passes: the size against the plan and the
global route's overflow. The rest are weaknesses of the flow and the
tests, listed here.

- Hold at FF is +2.0 ps (signoff-20), on a scan hop into a split clock
  leaf (`u_stats.g_space[1].g_entry[39].value[30]` to
  `g_entry[37].value[30]`/SI). The ECO's delay buffers aim at +10 ps but
  are chosen only below +2 ps, so this endpoint got none; the ECO's own
  extraction read the same +2.0 ps. Any later edit near the drop
  counters needs the ECO's hold pass again.
- The clock leaf splits are an ECO on the routed database: the tree stage
  still builds drop-counter leaves that spread over 47 to 66 um, and the
  ECO takes two passes (about 80 minutes, 37 GB a route session) to mend
  them. Splitting those leaves in the tree stage, ahead of the main route,
  is not tried. Moving only the slow pins to new buffers did not serve:
  the leaves routed again among finished wires got longer for the pins
  that stayed (92.6 ps, `runs/route.rst`, eco-20).
- The ECO's detailed route still stops once with DRT-1231 on the scan
  enable pin of `u_stats.g_space[0].g_entry[105].value[20]` after the
  first edit of each run; the second attempt, in a new session with that
  net routed again, goes on clean.
- The global route still overflows, although the detailed route ends
  clean: 422 after its first pass on the flow from beacb2e (776 before),
  most of it at the second ingress pair. The congestion is born in the
  clock tree stage: the same first pass (`scripts/route_trial.tcl`)
  overflows by 48 on place-10 and by 776 on cts-7. The tree has 3,635
  clock buffers (6.8% of the cell area), 1,394 of them under the 256
  drop-counter entry gates, whose 33 flops each spread over about 80 x 47
  um because the counters are placed bit-sliced (`runs/route.rst`).
  Holding 35% of the sites back at the foot of the ingress wall (in the
  flow from beacb2e) halved that pass's overflow, and the detailed route
  then ended clean (route-14). A trial that also holds half the sites back
  beside the pins of `ing e1` (place-12, cts-9, not in the flow) reads 213
  overflow in the first pass and 232 on its repaired global route (380 for
  route-14), with setup at -18.0 ps at SS after the global route's repair
  (route-14: -5.6); its detailed route has not run. Fewer clock buffers
  under the drop-counter gates (the tree builder's clustering for those
  nets, or a gate per byte of an entry, which is an RTL change) are not
  tried.
- The clock tree stage as it stood at f1df858 stopped with signal 11 in
  `repair_design` on the trial placement, after the tree, the splits and
  the scan reordering in the same session; the repair on a fresh read of
  the tree's database ran clean, so the repair now runs in a session of
  its own. The crash was not reduced further.
- The detailed route writes its database only at the end, and the router
  cannot resume on it.
- Ordering the chains by clock leaf doubled the chain wire between flops
  (53.8 mm against 25.1 mm in cts-6), because many drop-counter leaves
  hold only a few flops of a chain.
- The size is about 58% above the planned 48,000 cells (`runs/size.rst`).
  The rest is function that the register map needs, mostly the 8,192 drop
  counter flip-flops and their selection. `N_PROFILES` = 4 comes nearest.
- The split of the drop-counter increment (ffec50e) is proved equal to the
  unit before it at the ports and in every register that can be read, from
  the first reset on (`formal/stats_split/run.sh`, four bounded induction
  checks in about four minutes). Counts behind a set read-as-zero flag
  differ between the two units and are never read. The proof covers
  `afc_stats` alone and treats each clock gate as a register enable, which
  holds while `scan_en` changes only with the clocks stopped.
- The bench does not reach drop-counter saturation, which takes 2^32
  drops, and it may not set a counter inside the design. Saturation is
  covered by a proof on `afc_stats` alone (`formal/stats_saturation/run.sh`,
  four checks in about three minutes), which leaves out the read path
  beyond the unit and the sources of the drops. At `N_PROFILES` = 8 and 16
  all twelve bench runs of `design.json` pass (`scripts/bench_profiles.sh`
  at ecd2e52, 12 minutes), without coverage, mutants or gate-level
  simulation.
- CI builds through global placement only, and runs over its aim of 20
  minutes. `.ci/run` passed in 22 min 51 s on a clean clone of 5e54eca
  with an empty HOME (PATH, `FLOW_HOME` and `PYTHON_EXE` kept), started
  beside a global route stage of 8 threads on the same 15 cores (20 min
  17 s at f808d9c beside a `make signoff`), with the function sign-off and
  the four-state simulation run beside its flow.
- `make signoff` from a clean checkout took 3 h 40 min here with the
  detailed route capped at iteration 11 (signoff-13). The flow from
  beacb2e adds a session for the tree's repair; its detailed route took
  1 h 05 min (route-14), and the ECO's two passes about 80 minutes
  (eco-20).
  No clean-checkout run of the current flow has been timed. The run
  signoff-12 (894b199) lost its build and record file with the machine
  before they were copied; its figures are those read off its log at the
  time.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Building

`build/` holds every result. It is not committed, and may be a link.

| Command | What it does |
|---|---|
| `make synth` | approved cell list, then ORFS synthesis with the list in force |
| `make place-global` | floorplan, pins, power grid, scan flops, then global placement with the chains stitched, legalized without repair (the CI stage) |
| `make place` | floorplan, pins, power grid, scan flops and placement with the chains stitched, each saving a database |
| `make cts` | clock tree, with the register files on leaf buffers of their own, then repair at SS and FF in a session of its own |
| `make route-global`, `make route` | a second split of slow clock leaf nets, global routing with two rounds of repair, then detailed routing (`DETAIL_ROUTE_ROUNDS`, to iteration 22 by default, earlier when clean) |
| `make finish`, `make eco` | fill, final database, DEF, netlist, SPEF and GDS; then the timing ECO on the routed database: threshold-voltage swaps for setup and hold, which need no routing, then (`ECO_CELLS=1`, the default) up to `ECO_PASSES` (4) passes, each on the last one's routed and extracted result: clock leaf nets with a register clock pin above 57 ps at TT are split under new LVT buffers for their far pins, and the hold endpoints below 5 ps get delay buffers that lift them to 10 ps (those on a leaf split in the same pass wait for the next); each pass is routed in detail in one session an attempt (`flow/eco_route.tcl`, up to 22 rounds, a new attempt after a stop on a pin without access), and the first pass that finds nothing to mend ends the stage |
| `make views` | hand-off set in `build/handoff/`: GDS, LEF abstract, Liberty for `func` and `shift` at SS, TT and FF (each in a session of its own, without port drivers), final netlist and SPEF, one SDC per mode written by `write_sdc`, and the cell-list script with its lists and command; `scripts/check_handoff.py` fails on a missing, empty or malformed item (`scripts/test_check_handoff.sh`, in CI, shows it fail on incomplete sets) |
| `make signoff` | the project's own checks on the final layout, then `signoff run` whole (`SIGNOFF_ARGS=--record` records it); every check runs even after one fails |
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks on the netlists and the placed database (`CHECK_STAGE=place-global` for the globally placed one) |
| `make check-four-state check-scan` | four-state reset simulation of the RTL, scan shift through every chain of the placed netlist, with the settling window of `scan_en` checked at every clock edge |
| `scripts/bench_profiles.sh` | every bench run of `design.json` at `N_PROFILES` = 8 and 16, from a copy of the package |
| `scripts/rc_correlation.py` | per-layer wire capacitance and resistance fitted to a routed DEF and its SPEF, the source of the flow's wire values (`set_extracted_rc`) |
| `scripts/layer_usage.py` | routed wire per layer inside windows of a DEF, as a share of the layer's tracks |
| `scripts/macro_crossings.py` | routed horizontal wires crossing a register file column in a DEF, by layer and net group |
| `scripts/route_trial.tcl` | the first pass of the route-global stage alone on any database, with the overflow markers counted by 20 um bin and in a window (errors on a missing database, a bad window or a missing report, seen) |
| `scripts/gap_nets.tcl` | nets whose pins lie on both sides of a gap between register file pairs, inside the register files' band, by the registers and masters they join |
| `scripts/layout_picture.tcl` | picture of the final database without the power grid (`PICTURE` names the PNG; `QT_QPA_PLATFORM=offscreen`), the source of the layout pictures in `runs/` |
| `scripts/check_handoff.py`, `scripts/test_check_handoff.sh` | the hand-off set check that `make views` and `make signoff` run, and its test on stand-in sets (CI) |
| `formal/stats_saturation/run.sh` | proof that every drop counter saturates at 0xFFFFFFFF, adds one below it and clears on a write, on the unit alone (`--bad` runs it on a copy that wraps, which must fail) |
| `formal/stats_split/run.sh` | proof that the drop-counter split matches the unit before it (`--bad` runs it on an altered copy, which must fail) |
| `.ci/run` | the CI checks |

The test command, which `.ci/run` runs, is

    signoff run signoff/afc_engine.toml --only lock,design,bench,coverage,mutants

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and the macro's behavioural model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flow's copy |
| `flow/` | ORFS settings and the Tcl stages |
| `scripts/` | cell list and the project's own checks |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface guide, design review |
| `runs/` | runs table and records |
