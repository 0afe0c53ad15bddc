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
stand in one row of four facing pairs along the north edge (place-8).
A full detailed route of that layout (route-7) fell from 70,892 markers to
780 in 14 rounds, but the rounds slowed to 18 minutes on one spot in the
ingress drop counters, and the run was stopped. The spot held a pile of
hold buffers: the repairs had added 14,268, most on scan hops between flops
on different clock nets, to a margin of 15 ps beyond the constraints. The
chains are now ordered by clock leaf after the tree and hold is repaired
to 5 ps (review entry L2). The clock tree of that flow (cts-5) holds 3,291
hold buffers against 10,841, with 86,886 cells against 94,424, and meets
hold at both corners. Its global route (route-8) left 514 overflows at the
egress channel, and its detailed route left 1,764 markers after round 10
(route-7: 1,529), 1,587 of them in the same spot of the ingress drop
counters, so the hold buffers were not the whole cause there. No routed
database of the current flow exists yet, and the finish, ECO and whole
sign-off stages have not run on it. The last whole sign-off run was on
route-6, a two-round trial route of the earlier flow, and its routing,
DRC, LVS and timing figures stand for a route that is not finished.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | bench `workload`, 1acc437 |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, 1acc437 |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, 30 of 30 and 20 of 20 mutants caught | `signoff --only lock,design,bench,coverage,mutants` at e8ee1c3 (with the register port reset during an access and the model fixes); 1acc437 at freeze |
| Setup at SS with OCV | no negative slack | -20.8 ps at global route after repair (route-8); -112.6 ps extracted on route-6's two-round route | runs/route.rst |
| Hold at SS and FF | no negative slack | +1.9 ps at FF after the tree (cts-5); -13.2 ps at FF at global route after repair (route-8), where repair stopped with RSZ-0064 | runs/cts.rst, runs/route.rst |
| Clock slew | at most 60 ps at TT | 65.6 ps at SS after the tree (cts-5); 93.0 ps at TT on route-6's two-round route | runs/cts.rst, runs/route.rst |
| Port registers | within 30 ps of the mean arrival | +14.1 ps at SS, +9.7 ps at FF (cts-5) | runs/cts.rst |
| Routing | no overflow, no marker | 514 overflows at global route (route-8, first pass); 780 markers after 14 detailed rounds of route-5's database (route-7, stopped); route-4 (old floorplan): 12,315 overflows, 93,618 markers after one round | runs/route.rst |
| Layout and logic checks of the final database | pass | placement, macros, grid, antenna, size, structure, equiv, rtl, crossings, gatesim, corners and parasitics pass on route-6's database | `signoff run` whole and `--only` runs on route-6, started at 96784bd |
| Logic checks on the clock tree netlist | pass | structure, equiv, rtl, crossings and gatesim pass | `signoff --only` on cts-3's database, 1acc437 |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` on place-8, b9861b2 |
| SLVT share | at most 32% | 15.3% of synthesized cells, 11.8% of placed cells | `make check-slvt`, place-8 |
| Static IR drop | within 2.5% a rail | 2.35% (16.4 mV), each macro at 1.4 mW | `signoff --only power,ir` on route-6 |
| Power | reported | 67.8 mW at TT on the bench workload (macros 50.0, clock 7.4, leakage 1.3) | `signoff --only power,ir` on route-6 |
| Banned masters | none | none in the synthesized netlist or the placed database | `make check-masters`, place-8 |
| South pin order | bit for bit | matches, 407 pins | `make check-pins`, place-8 |
| Scan shift | every chain flushes | 17 chains pass on the tree of cts-4 ordered by clock leaf, and on the globally placed database of CI, `scan_en` settled before every edge | `scripts/scan_shift.py` at 98c2c1e; runs/cts.rst, runs/place.rst |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | `make check-four-state`, ffec50e |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | `make check-floorplan`, place-8 |
| Size | about 48,000 cells | 75,663 synthesized, 79,957 placed, 86,886 after the tree (cts-5), at `N_PROFILES` = 4 | place-8, cts-5 |

place-8 was built by `make place` at commit 6be1ae7 (synthesis reused from
place-7), and `make place` of 64e0fea gives the same database. cts-4 ran
the clock tree stage of ca3ae55 on it and route-5 the routing stage of
4e470d1. route-6 ran `make finish DETAIL_ROUTE_ROUNDS=1` at ba6c715 on
route-5's global database, and the sign-off figures on it come from
`signoff run` started at 96784bd. route-7 ran `make route` at 9b7efac on
the same global database. cts-5 ran the clock tree stage of 98c2c1e on
place-8, and route-8 the routing stages of 98c2c1e on cts-5. cts-3 and
route-4 ran on place-7, the plan's floorplan. Earlier runs are in
`runs/runs.rst`.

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

- No routed database of the current flow exists. The detailed route of
  route-8 was in round 11 (1,764 markers after round 10, most in one spot
  of the ingress drop counters) when this README was written. The next
  attempt is a lower placement density over the drop counters.
  Routing, DRC, LVS, slack, clock slew, electrical and IR drop therefore
  stay open, and the ECO stage has not run on a finished route. The global
  route of route-8 left 514 overflows in its first pass, most at the
  egress register files' channel (x 140 to 160 um, y 80 to 120 um) on M4
  and M6, against 334 for route-5.
- Ordering the chains by clock leaf doubled the chain wire between flops
  (55 mm against 25.6 mm), because many drop-counter leaves hold only a few
  flops of a chain.
- The size is about 58% above the planned 48,000 cells (`runs/size.rst`).
  The rest is function that the register map needs, mostly the 8,192 drop
  counter flip-flops and their selection. `N_PROFILES` = 4 comes nearest.
- Hold repair after global routing stops with RSZ-0064 (route-8): it
  found 617 endpoints short at FF, inserted one buffer and left -13.2 ps,
  while the same database meets hold at FF with placement parasitics (+4.7
  ps). The ECO repairs hold again with extracted parasitics.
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
  beyond the unit and the sources of the drops. At `N_PROFILES` = 8
  and 16 it has run only the registers, workload, random, csr_reset and
  core_reset runs (`scripts/bench_profiles.sh`, about 18 minutes), without
  coverage, mutants or gate-level simulation.
- The specification does not say whether a request raised at the edge
  where the register port enters reset is taken, nor how an acknowledge
  already in the synchronizer behaves when the core enters reset. The bench
  accepts either outcome there.
- CI builds through global placement only, and still runs over its aim
  of 20 minutes. `.ci/run` passed in 44 minutes on a clean clone of 61f18b7
  with an empty HOME, beside a detailed route: function checks 6 minutes,
  synthesis 6, floorplan to scan 2, global placement 25, early sign-off 2
  and the project checks 7.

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
| `scripts/bench_profiles.sh` | bench runs at `N_PROFILES` = 8 and 16 from a copy of the package |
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
