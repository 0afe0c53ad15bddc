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

The design is **not signed off**. The RTL, the reference model, the
testbench, the constraints and every layout stage are complete at full
size, and the RTL is frozen.

The plan's floorplan, two 2 x 2 clusters of register files, could not be
routed on M1 to M7 (route-4, `runs/route.rst`). The register files now
stand in one row of four facing pairs along the north edge, with no rows
in the 12 um gaps between pairs, and the scan chains are ordered by clock
leaf after the tree. Every stage estimates wires with the capacitance and
resistance per um fitted to an earlier run's extraction, and global
placement holds 30% of the sites back over the ingress drop counters and,
from beacb2e on, 35% at the foot of the ingress wall.

`make signoff SIGNOFF_ARGS=--record` ran from a clean checkout at f808d9c
in 220 minutes (signoff-13, `runs/signoff.rst`) and read 130 router
markers after a detailed route capped at iteration 11. The detailed route
now runs to iteration 22: `make signoff SIGNOFF_ARGS=--record` at f1df858
(signoff-15), on the same global route, ended it with 11 markers, and
read **SIGNOFF OPEN**: 25 groups passed and routing, LVS and clocks open
(`runs/signoff.csv`). The groups that pass include the lock, slack (setup
and hold in both modes at every corner, by sign-off's own extraction),
electrical, DRC (no judged marker in the windows the deck read), power and
ir, and every own check of `make signoff` passes. Three groups stay open
in `signoff/pending`, all in one area, at and below the register file
`ing e1` of the second ingress pair (x 50 to 70 um, y 75 to 105 um):

- routing: 11 router markers in x 66 to 70 um, y 85 to 105 um (six M6
  shorts over the register file's east edge, four M2 and M3 shorts and a
  spacing marker below it);
- LVS: 10 shorts traced in the GDS from those markers;
- clock slew: 64.5 ps at TT on 3 of 15,873 register clock pins (limit 60),
  flops at (51.5, 75.9) um on a drop-counter leaf net routed through that
  spot.

The congestion there is born in the clock tree stage (`runs/route.rst`).
A trial that holds sites back at the foot of the ingress wall halved the
first global pass's overflow (776 to 422) and cut the spot's markers from
234 to 53 (`runs/place.rst`, place-11 and cts-8); it is in the flow from
beacb2e on, with the clock tree's repair in a session of its own,
and has not been routed in detail yet, so the figures below are those of
f1df858's flow.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | signoff-15, f1df858 |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, 1acc437 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, every mutant and control mutant caught | signoff-15, f1df858; 1acc437 at freeze |
| Setup at SS with OCV | no negative slack | +13.8 ps in func at SS (TT +302.4 ps, FF +412.1 ps; shift +746.2 ps at SS) | signoff-15, f1df858 |
| Hold at SS, TT and FF | no negative slack | +17.7 ps SS, +9.5 ps TT, +4.1 ps FF in both modes, after 80 flavour swaps (-0.4 ps at FF in signoff-12 with 6) | signoff-15, f1df858 |
| Clock slew | at most 60 ps at TT | 64.5 ps, 3 of 15,873 clock pins over, on one drop-counter leaf net | signoff-15, f1df858 |
| Port registers | within 5% of the period (57 ps) of the mean arrival, 30 ps in the plan | 28.1 ps at SS (clk_core) | signoff-15, f1df858 |
| Routing | no overflow, no marker | 776 overflow at global route (first pass); 11 router markers after the detailed route's 22 iterations, all at the register file `ing e1` | signoff-15; route-13 in runs/route.rst |
| Layout and logic checks of the final database | pass | placement, macros, grid, size, structure, equiv, rtl, crossings, gatesim, corners, parasitics, electrical, exceptions, constrained, sdc and DRC (258 rules, 62 of 308 windows) pass; LVS 10 shorts; the kit has no antenna rules | signoff-15, f1df858 |
| Logic checks on the clock tree netlist | pass | structure, equiv, rtl, crossings and gatesim pass | `signoff --only` on cts-3's database, 1acc437 |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` in CI on the globally placed database, f808d9c |
| SLVT share | at most 32% | 15.3% of synthesized cells, 13.1% of final cells | own checks of `make signoff`, f808d9c and f1df858 |
| Static IR drop | within 2.5% a rail | 2.39% (16.7 mV) on VDD, 2.17% on VSS | signoff-15, f1df858 |
| Power | reported | 67.95 mW at TT on the bench workload (macros 50.0, clock 7.4, leakage 1.3 in signoff-13) | signoff-15, f1df858 |
| Banned masters | none | none in the synthesized netlist, the final netlist or the final database | own checks of `make signoff`, f808d9c and f1df858 |
| South pin order | bit for bit | matches, 407 pins | own checks of `make signoff`, f808d9c and f1df858 |
| Scan shift | every chain flushes | 17 chains pass on the final netlist (inverting chains allowed for), `scan_en` settled before every edge | own checks of `make signoff`, f808d9c and f1df858 |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | own checks of `make signoff`, f808d9c and f1df858 |
| Drop-counter saturation | saturates at 0xFFFFFFFF, clears on a write | proved on `afc_stats` alone, four checks; a wrapping copy fails two | `formal/stats_saturation/run.sh`, 2cef896 |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | own checks of `make signoff`, f808d9c and f1df858 |
| Size | about 48,000 cells | 75,655 synthesized, 83,561 placed (place-10), 89,806 after the tree (cts-7), 90,864 final (route-11 and route-13), at `N_PROFILES` = 4 | signoff-15's build, f1df858 |

signoff-15's build ran every stage from `make`: place-10, cts-7 and the
global route of route-11 at f808d9c (signoff-13), then at f1df858 the
detailed route to iteration 22 (route-13) with its finish, and eco-13 (80
flavour swaps for hold, no routing). The own checks' figures (SLVT, banned
masters, south pins, scan shift, four-state, outline) are equal in
signoff-13 and signoff-15. Earlier runs are in `runs/runs.rst`.

![routed design, route-13](runs/route13.png)

## RTL freeze

The RTL is frozen at commit ffec50e, the last commit that changed `rtl/`.
At freeze the bench, coverage and mutants passed with 100% of lines and
branches covered (`signoff --only lock,design,bench,coverage` at 1acc437)
and 30 of 30 mutants and 20 of 20 control mutants caught (`--only mutants`
on the same testbench). From here on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message, and CI
checks coverage on every landing.

## Open items

Every open item is listed in `signoff/pending`. The main ones:

- The second ingress pair. With no rows in the gaps between register file
  pairs (894b199), the global route of route-11 and route-13 overflows by
  776 in its first pass (route-10: 1,283), the egress pairs nearly clean,
  and most of its 415 markers over and beside the register file `ing e1`
  on M4 and M6. The detailed route, run to iteration 22, ends with 11
  markers there (route-13); they give the routing and LVS misses.
  `scripts/gap_nets.tcl` finds 464 nets inside the register files' band
  crossing the gap west of `ing e1`, against 233 at the egress pairs:
  about 200 at each are the tables' own buses, and the ingress excess is
  adder and compare logic of the ingress front and admission units placed
  in both ingress channels. Over a register file only M6 runs east and
  west (`runs/route.rst`). A trial placement that held 60% of the sites
  back over the two ingress channels cut the ingress wall's crossings from
  474 to 282, but pushed the logic east, so that the band's crossings rose
  from 820 to 890 in all (`runs/place.rst`); it was not adopted.
  The congestion itself is born in the clock tree stage: the same first
  pass of global routing (`scripts/route_trial.tcl`) overflows by 48 on
  place-10 and by 776 on cts-7. The tree has 3,635 clock buffers (6.8% of
  the cell area), 1,394 of them under the 256 drop-counter entry gates,
  whose 33 flops each spread over about 80 x 47 um because the counters
  are placed bit-sliced; 303 clock buffers and 181 hold buffers land in
  the spot under `ing e1`, where place-10 had piled cells to 90% of the
  rows, and the clock nets route on M4 to M7, the layers that cross the
  band (`runs/route.rst`). Holding 35% of the sites back at that foot
  (place-11, a trial) left the band's crossings as they were but halved the
  first pass's overflow on the tree's database (776 to 422; 234 to 53
  markers in the spot). That placement and the tree's repair in a session
  of its own are in the flow from beacb2e on: its global route (route-14)
  overflows by 422 in the first pass and ends the repair rounds at -5.6
  ps of setup at SS (route-13's: -11.1), and its detailed route has not
  run. A further trial that also holds half the sites back beside the
  pins of `ing e1` in the second ingress channel (place-12, cts-9, not in
  the flow) read 213 overflow and 87 markers in the same pass, with setup
  at -1.2 ps at SS after the tree's repair (`runs/place.rst`); it is the
  next candidate. Fewer clock buffers under the drop-counter gates (the tree
  builder's clustering for those nets, or a gate per byte of an entry,
  which is an RTL change) are not tried.
- The clock tree stage as it stood at f1df858 stopped with signal 11 in
  `repair_design` on the trial placement, after the tree, the splits and
  the scan reordering in the same session; the repair on a fresh read of
  the tree's database ran clean, so the repair now runs in a session of
  its own. The crash was not reduced further.
- The detailed route runs to iteration 22 and took 2 h 15 min in route-13;
  the database is written only at the end, and the router cannot resume on
  it.
- The ECO stage's cell edits do not route. On route-10 they split 21 clock
  leaf nets, upsized 6 clock buffers and added 75 hold buffers, and the
  detailed route of the 796 nets they touched stalled at about 5,600
  markers after five rounds, shorts on every layer up to M7
  (`runs/route.rst`). The cause is the detailed router itself: run again
  on route-11's routed database with no edit at all (route-12, a trial),
  it ran pin access and track assignment for the whole design again,
  started its first round over every worker and stopped with DRT-1231 on
  a pin that nothing had touched, as the ECO's route had on route-9. So a
  routed database cannot take a cell edit here, and the routing rounds that
  are needed run in the main route. The stage's first step, flavour swaps
  that need no routing, works: it closed hold with 80 swaps on route-13
  (+4.1 ps at FF by sign-off), so `make eco` stops after the swaps by
  default.
- Hold at FF is met by 4.1 ps, setup at SS by 13.8 ps (signoff-15).
- Clock slew is 64.5 ps at TT on 3 register clock pins of one drop-counter
  leaf net (`u_stats.g_space[0].g_entry[56]`), against the limit of 60,
  although the tree stage and the global route stage split every leaf net
  over their thresholds: its estimate there was 38.1 ps at SS, and the
  router took it through the crowded spot under `ing e1` with 34 um each
  on M2 and M3. Its driver is already the largest clock buffer, the
  tree's buffers are LVT by the plan, and a split needs a cell edit, which
  a routed database cannot take here; a split limit below 38 ps would
  split 269 of the 2,661 leaf nets.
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
  detailed route capped at iteration 11 (signoff-13); with the cap at 22
  it takes about 45 minutes more (route-13's detailed route took 2 h 15
  min against route-11's 1 h 29 min). The run before it (signoff-12 at 894b199) lost its build
  and record file with the machine before they were copied; its figures
  are those read off its log at the time.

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
| `make finish`, `make eco` | fill, final database, DEF, netlist, SPEF and GDS; then the timing ECO on the routed database, threshold-voltage swaps for setup and hold, which need no routing; `ECO_CELLS=1` adds cell edits with a reroute, which do not converge yet |
| `make views` | hand-off views: Liberty for each corner, each in a session of its own, LEF, SPEF, GDS, netlist and SDC |
| `make signoff` | the project's own checks on the final layout, then `signoff run` whole (`SIGNOFF_ARGS=--record` records it); every check runs even after one fails |
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks on the netlists and the placed database (`CHECK_STAGE=place-global` for the globally placed one) |
| `make check-four-state check-scan` | four-state reset simulation of the RTL, scan shift through every chain of the placed netlist, with the settling window of `scan_en` checked at every clock edge |
| `scripts/bench_profiles.sh` | every bench run of `design.json` at `N_PROFILES` = 8 and 16, from a copy of the package |
| `scripts/rc_correlation.py` | per-layer wire capacitance and resistance fitted to a routed DEF and its SPEF, the source of the flow's wire values (`set_extracted_rc`) |
| `scripts/layer_usage.py` | routed wire per layer inside windows of a DEF, as a share of the layer's tracks |
| `scripts/macro_crossings.py` | routed horizontal wires crossing a register file column in a DEF, by layer and net group |
| `scripts/route_trial.tcl` | the first pass of the route-global stage alone on any database, with the overflow markers counted by 20 um bin and in a window (errors on a missing database, a bad window or a missing report, seen) |
| `scripts/gap_nets.tcl` | nets whose pins lie on both sides of a gap between register file pairs, inside the register files' band, by the registers and masters they join |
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
