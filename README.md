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
routed on M1 to M7: the clusters block M1 to M4 over four columns in the
upper half of the core, M6 is then the only horizontal layer there, and
detailed routing of that design (route-4) ended its first round with
93,618 markers (`runs/route.rst`). The register files now stand in one row
of four facing pairs along the north edge (place-8), whose trial global
route has no overflow (`runs/place.rst`), and the clock tree (cts-4) and
global routing with repair (route-5, 334 overflows) ran on it. A full
detailed route takes more rounds than the session had, so route-6 took
that global database through two detailed rounds (28,845 markers left),
the finish stage and the GDS, to shake out the later stages and the
sign-off run. Its routing, DRC, LVS and timing figures stand for a route
that is not finished.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | bench `workload`, 1acc437 |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, 1acc437 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, 30 of 30 and 20 of 20 mutants caught | `signoff --only lock,design,bench,coverage` and `--only mutants`, 1acc437 |
| Setup at SS with OCV | no negative slack | -16.8 ps at global route after repair (route-5) | runs/route.rst |
| Hold at SS and FF | no negative slack | +25.5 ps at SS and +0.4 ps at FF at global route after repair (route-5) | runs/route.rst |
| Clock slew | at most 60 ps at TT | 65.6 ps at SS after the tree (cts-4); typical not measured | runs/cts.rst |
| Port registers | within 30 ps of the mean arrival | +14.2 ps at SS, +9.9 ps at FF (cts-4) | runs/cts.rst |
| Routing | no overflow, no marker | 334 overflows at global route (route-5); 28,845 markers after two detailed rounds (route-6); route-4 (old floorplan): 12,315 overflows, 93,618 markers after one round | runs/route.rst |
| Layout and logic checks of the final database | pass | placement, macros, grid, antenna, size, structure, equiv, rtl, crossings, gatesim, corners and parasitics pass on route-6's database | `signoff run` whole and `--only` runs on route-6, started at 96784bd |
| Logic checks on the clock tree netlist | pass | structure, equiv, rtl, crossings and gatesim pass | `signoff --only` on cts-3's database, 1acc437 |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` on place-8, b9861b2 |
| SLVT share | at most 32% | 15.3% of synthesized cells, 11.8% of placed cells | `make check-slvt`, place-8 |
| Static IR drop | within 2.5% a rail | 2.35% (16.4 mV), each macro at 1.4 mW | `signoff --only power,ir` on route-6 |
| Power | reported | 67.8 mW at TT on the bench workload (macros 50.0, clock 7.4, leakage 1.3) | `signoff --only power,ir` on route-6 |
| Banned masters | none | none in the synthesized netlist or the placed database | `make check-masters`, place-8 |
| South pin order | bit for bit | matches, 407 pins | `make check-pins`, place-8 |
| Scan shift | every chain flushes | 17 chains pass (16 of 986 or 987 flops, one of 83), `scan_en` settled before every edge | `make check-scan` on place-7, 2c7aafa |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | `make check-four-state`, ffec50e |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | `make check-floorplan`, place-8 |
| Size | about 48,000 cells | 75,663 synthesized, 79,957 placed, at `N_PROFILES` = 4 | place-8 |

place-8 was built by `make place` at commit 6be1ae7 (the floorplan of this
README's commit; synthesis reused from place-7). cts-4 ran the clock tree
stage of ca3ae55 on it, and route-5 the routing stage of 4e470d1, both
unchanged since. route-6 ran `make finish DETAIL_ROUTE_ROUNDS=1` at ba6c715
on route-5's global database, and the sign-off figures on it come from
`signoff run` started at 96784bd. cts-3 and route-4 ran the same stages on place-7, the
plan's floorplan. Earlier runs are in `runs/runs.rst`.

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

- The one-row floorplan has not had a full detailed route. Two rounds
  left 28,845 markers, half of them in the south-west of the core where the
  register port and the profiles sit, and the second round halved the
  first's. Routing, DRC, LVS, slack, clock slew and IR drop therefore stay
  open, and the ECO stage has not run.
- The size is about 58% above the planned 48,000 cells (`runs/size.rst`).
  The rest is function that the register map needs, mostly the 8,192 drop
  counter flip-flops and their selection. `N_PROFILES` = 4 comes nearest.
- Hold repair in the clock tree stage stops early (RSZ-0064) and leaves the
  descriptor input registers about 26 ps short at FF. A second repair in a
  session of its own closes them (`runs/cts.rst`), as the routing stage's
  repair did in route-4.
- The split of the drop-counter increment (ffec50e) is proved equal to the
  unit before it at the ports and in every register that can be read, from
  the first reset on (`formal/stats_split/run.sh`, four bounded induction
  checks in about four minutes). Counts behind a set read-as-zero flag
  differ between the two units and are never read. The proof covers
  `afc_stats` alone and treats each clock gate as a register enable, which
  holds while `scan_en` changes only with the clocks stopped.
- The bench does not reach drop-counter saturation, `N_PROFILES` other than
  the built value, or a register-port reset during an outstanding access.
- CI builds through global placement only. The global stage took 29
  minutes in a trial under load, so CI still runs over its aim of 20
  minutes.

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
| `make route-global`, `make route` | global routing with repair, then detailed routing (`DETAIL_ROUTE_ROUNDS`, 40 by default) |
| `make finish`, `make eco` | fill, final database, DEF, netlist, SPEF and GDS; then the timing ECO on the routed database |
| `make views` | hand-off views: Liberty for each corner, each in a session of its own, LEF, SPEF, GDS, netlist and SDC |
| `make signoff` | the project's own checks on the final layout, then `signoff run` whole |
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks on the netlists and the placed database (`CHECK_STAGE=place-global` for the globally placed one) |
| `make check-four-state check-scan` | four-state reset simulation of the RTL, scan shift through every chain of the placed netlist, with the settling window of `scan_en` checked at every clock edge |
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
