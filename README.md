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
stand in one row of four facing pairs along the north edge (place-8), and
the scan chains are ordered by clock leaf after the tree (cts-5). Two
changes then closed setup and the ingress spot (route-10). Every stage
estimates wires with the capacitance and resistance per um fitted to
route-9's extraction, which were 20 to 73% above the platform's, and
global placement holds 30% of the sites back over the ingress drop
counters, where route-9 had left 1,458 of its 1,523 router markers.
route-10 finished its detailed route in 1 h 24 min with 50 markers, none
in that spot, and met setup at every corner after extraction.

`make signoff` from a clean checkout at 894b199 (signoff-12,
`runs/signoff.rst`) routed with no rows in the gaps between register file
pairs (route-11) and failed on hold at FF by 0.4 ps at one scan hop, with
routing (130 router markers, now at the second ingress pair), LVS (24
shorts) and clock slew (64.3 ps at TT on 3 pins) open; DRC's deck found
no judged marker. The table below still gives signoff-11's figures, whose
record file survives.

The last whole sign-off run before it (signoff-11) read the
final database after the ECO's flavour swaps (`make eco`, swaps only),
started at dc6aaa0. Twenty-three groups pass, among them slack (setup and
hold in both modes at every corner), electrical, bench, coverage, mutants,
equiv, rtl, gatesim, crossings, grid, macros, placement, power and ir.
Routing (52 router markers), DRC (3 markers of 2 rules in the 62 windows
the deck read), LVS (16 shorts) and clock slew (87.9 ps at TT on 16 pins)
stay open in `signoff/pending`, all at the egress drop counters and the
register files' channel. The run failed only because the slack row of the
pending list had nothing left to cover, so the row was removed; signoff-10
on the finish database before the swaps had closed electrical the same
way. The project's own checks, run by hand with the commands of `make
signoff`, all passed on both databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | signoff-11, dc6aaa0 |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, 1acc437 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, 30 of 30 and 20 of 20 mutants caught | signoff-11, dc6aaa0; 1acc437 at freeze |
| Setup at SS with OCV | no negative slack | +14.4 ps in func at SS (TT +313.5 ps, FF +460.9 ps; shift +735.3 ps at SS) | signoff-11 on route-10 after the ECO's swaps, dc6aaa0 |
| Hold at SS, TT and FF | no negative slack | +8.4 ps SS, +5.5 ps TT, +2.1 ps FF in both modes (-5.6 ps at FF before the 17 flavour swaps, signoff-10) | signoff-11, dc6aaa0 |
| Clock slew | at most 60 ps at TT | 87.9 ps, 16 of 15,873 clock pins over, on six egress drop-counter leaf nets | signoff-11, dc6aaa0 |
| Port registers | within 5% of the period (57 ps) of the mean arrival, 30 ps in the plan | 29.0 ps (clk_core) | signoff-11, dc6aaa0 |
| Routing | no overflow, no marker | 1,283 overflow at global route (first pass); 52 router markers after 11 detailed rounds, 49 of the router's 50 at the egress channel | signoff-11; runs/route.rst |
| Layout and logic checks of the final database | pass | placement, macros, grid, size, structure, equiv, rtl, crossings, gatesim, corners, parasitics, electrical, exceptions, constrained and sdc pass; DRC 3 markers of 2 rules, LVS 16 shorts; the kit has no antenna rules | signoff-11, dc6aaa0 |
| Logic checks on the clock tree netlist | pass | structure, equiv, rtl, crossings and gatesim pass | `signoff --only` on cts-3's database, 1acc437 |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` on place-8, b9861b2 |
| SLVT share | at most 32% | 15.3% of synthesized cells, 13.3% of final cells | own checks of `make signoff` on the final database, dc6aaa0 |
| Static IR drop | within 2.5% a rail | 2.35% (16.4 mV) on VDD, 2.14% on VSS, each macro at 1.4 mW | signoff-10, 8f85b0e; 2.35% in signoff-11 |
| Power | reported | 67.9 mW at TT on the bench workload (macros 50.0, clock 7.5, leakage 1.3) | signoff-10, 8f85b0e; 67.9 mW in signoff-11 |
| Banned masters | none | none in the synthesized netlist, the final netlist or the final database | own checks on the final database, dc6aaa0 |
| South pin order | bit for bit | matches, 407 pins | own checks on the final database, dc6aaa0 |
| Scan shift | every chain flushes | 17 chains pass on route-10's final netlist (inverting chains allowed for), `scan_en` settled before every edge | own checks on the final database, dc6aaa0; runs/cts.rst, runs/place.rst for earlier stages |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | own checks on the final database, dc6aaa0 |
| Drop-counter saturation | saturates at 0xFFFFFFFF, clears on a write | proved on `afc_stats` alone, four checks; a wrapping copy fails two | `formal/stats_saturation/run.sh`, 2cef896 |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | own checks on the final database, dc6aaa0 |
| Size | about 48,000 cells | 75,655 synthesized, 82,684 placed (place-9), 89,441 after the tree (cts-6), 90,689 final (route-10), at `N_PROFILES` = 4 | place-9, cts-6, route-10 |

place-9 was built by `make place` at 1165ff9 on place-8's synthesized
netlist. cts-6 ran the clock tree stage of 1165ff9 on it, route-10 ran
`make route` at ecd2e52, and the finish stage of 8f85b0e wrote the
database that signoff-10 read, started at 8f85b0e. `make eco
ECO_CELLS=0` at dc6aaa0 wrote the final database that signoff-11 read,
started at dc6aaa0. route-9 and signoff-9
(the finish of `make route` at 9b7360d, sign-off started at 59f8fea) are
the previous pair. Earlier runs are in `runs/runs.rst`.

![routed design, route-10](runs/route10.png)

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
  pairs (894b199), route-11's global route overflowed by 776 in its first
  pass (route-10: 1,283), the egress pairs nearly clean (13 markers), and
  most of its 415 markers over and beside the register file `ing e1`
  (x 40 to 70 um, y 80 to 140 um) on M4 and M6. The detailed route ended
  its capped 11 rounds with 130 markers, still falling, and they give the
  routing and LVS misses of signoff-12. Over a column of register files
  only M6 runs east and west below the power layers
  (`scripts/macro_crossings.py`, `runs/route.rst`).
- The ECO stage's cell edits do not route. On route-10 they split 21 clock
  leaf nets, upsized 6 clock buffers and added 75 hold buffers, and the
  detailed route of the 796 nets they touched stalled at about 5,600
  markers after five rounds, shorts on every layer up to M7
  (`runs/route.rst`). On route-9 the same route started over the whole
  design. The ECO's global route is incremental in a session that never
  routed globally, so the guides of the touched nets may ignore the wires
  around them. This has not been tested. The stage's first step, flavour
  swaps that need no routing, works, and now also slows the launching
  cells of hold misses by one flavour where setup allows.
- Hold is met only by 2.1 ps at FF (signoff-11), after 17 flavour swaps
  on route-10's finish. The ECO's cell edits, which add hold buffers, do
  not route (below), so `make eco` stops after the swaps by default.
- Clock slew is 87.9 ps at TT on 16 register clock pins of six egress
  drop-counter leaf nets that spread over 41 to 65 um, against the limit
  of 60, although the global route stage splits every leaf net over 50 ps
  a second time.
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
- CI builds through global placement only, and runs just over its aim of
  20 minutes. `.ci/run` passed in 20 min 17 s on a clean clone of f808d9c
  with an empty HOME (PATH, `FLOW_HOME` and `PYTHON_EXE` kept), started
  beside a `make signoff` of 8 threads on the same 15 cores, with the
  function sign-off and the four-state simulation run beside its flow
  (29 minutes at 8e8e2a6, where they ran ahead of it).
- `make signoff` ran from a clean checkout at 894b199 in 233 minutes
  (signoff-12, `runs/signoff.rst`). Its build and record file were lost
  with the machine before they were copied; its figures are those read off
  its log.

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
| `make cts` | clock tree, with the register files on leaf buffers of their own, and repair at SS and FF |
| `make route-global`, `make route` | a second split of slow clock leaf nets, global routing with two rounds of repair, then detailed routing (`DETAIL_ROUTE_ROUNDS`, 11 by default) |
| `make finish`, `make eco` | fill, final database, DEF, netlist, SPEF and GDS; then the timing ECO on the routed database, threshold-voltage swaps for setup and hold, which need no routing; `ECO_CELLS=1` adds cell edits with a reroute, which do not converge yet |
| `make views` | hand-off views: Liberty for each corner, each in a session of its own, LEF, SPEF, GDS, netlist and SDC |
| `make signoff` | the project's own checks on the final layout, then `signoff run` whole (`SIGNOFF_ARGS=--record` records it); every check runs even after one fails |
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks on the netlists and the placed database (`CHECK_STAGE=place-global` for the globally placed one) |
| `make check-four-state check-scan` | four-state reset simulation of the RTL, scan shift through every chain of the placed netlist, with the settling window of `scan_en` checked at every clock edge |
| `scripts/bench_profiles.sh` | every bench run of `design.json` at `N_PROFILES` = 8 and 16, from a copy of the package |
| `scripts/rc_correlation.py` | per-layer wire capacitance and resistance fitted to a routed DEF and its SPEF, the source of the flow's wire values (`set_extracted_rc`) |
| `scripts/layer_usage.py` | routed wire per layer inside windows of a DEF, as a share of the layer's tracks |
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
