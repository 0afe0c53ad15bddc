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

![placed design](runs/place.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

## Status

The design is **not signed off**. The RTL, the reference model, the
testbench, the constraints and the flow through placement with scan are
complete at full size. The clock tree has been built on the placed design
and its hold repair was still running when this README was written.
Routing, GDS and the ECO stage exist as first versions and have not run, so
no whole sign-off run has been made.

## RTL freeze

The RTL is frozen at commit ffec50e, the last commit that changed `rtl/`.
At freeze the bench, coverage and mutants passed with 100% of lines and
branches covered (`signoff --only lock,design,bench,coverage` at 1acc437)
and 30 of 30 mutants and 20 of 20 control mutants caught (`--only mutants`
on the same testbench). From here on, an RTL change needs a reason from a
report, a review or a failing test, named in its commit message, and CI
checks coverage on every landing.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | bench `workload`, commit ffec50e |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | every bench run, ffec50e |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 100% branches, 30 of 30 and 20 of 20 mutants caught | `signoff --only lock,design,bench,coverage` and `--only mutants`, 1acc437 |
| Setup at SS with OCV | no negative slack | +16.1 ps placed with scan flops, ideal clocks (place-7) | runs/runs.rst |
| Hold at SS and FF | no negative slack | -64.7 ps at SS and -49.6 ps at FF after the tree, before hold repair; setup +1.4 ps after repair | cts-2, runs/cts.rst |
| Port budgets and constraints | as specified | early sign-off passes sdc, constrained, exceptions and placement | `signoff --early` on place-7 |
| SLVT share | at most 32% | 15.3% of synthesized cells, 10.5% of placed cells | `make check-slvt`, place-7 |
| Static IR drop | within 2.5% a rail | not run | |
| Banned masters | none | none in the synthesized netlist or the placed database | `make check-masters`, place-7 |
| South pin order | bit for bit | matches, 407 pins | `make check-pins`, place-7 |
| Scan shift | every chain flushes | 17 chains pass (16 of 986 or 987 flops, one of 83) | `make check-scan` on place-7 |
| Four-state reset | no control output unknown | pass, 60,545 checks in each of two runs | `make check-four-state`, ffec50e |
| Outline | 1.6:1, 54% start | 214.7 x 134.2 um die, 54.0%; floorplan check passes | `make check-floorplan`, place-7 |
| Size | about 48,000 cells | 75,663 synthesized, 79,659 placed, at `N_PROFILES` = 4 | place-7 |

place-7 was built by `make place` from a clean copy of commit fe5f913,
whose RTL and stages through placement are those of this README's commit; earlier runs are in
`runs/runs.rst`.

## Open items

Every open item is listed in `signoff/pending`. The main ones:

- The size is about 58% above the planned 48,000 cells (`runs/size.rst`).
  The rest is function that the register map needs, mostly the 8,192 drop
  counter flip-flops and their selection. `N_PROFILES` = 4 comes nearest.
- The split of the drop-counter increment (ffec50e) closed setup at
  placement, but its equivalence proof against the previous unit did not
  finish; the bench, coverage and mutants pass on it.
- The trial route of place-7 still overflows by 1,934, mostly on M4 and M6.
- Clock tree, routing, GDS, the ECO stage, power and IR drop, and the whole
  sign-off run have not run to the end.
- The bench does not reach
  drop-counter saturation, `N_PROFILES` other than the built value, or a
  register-port reset during an outstanding access.
- CI builds through placement, and synthesis with placement alone took 55
  minutes at 6 threads in place-7, against CI's aim of 20 minutes for the
  whole pass. No CI pass has been timed yet.

## Tools

The project needs the installed `signoff` command, which is its sign-off,
and OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and Python 3.

## Building

`build/` holds every result. It is not committed, and may be a link.

| Command | What it does |
|---|---|
| `make synth` | approved cell list, then ORFS synthesis with the list in force |
| `make place` | floorplan, pins, power grid and placement, each saving a database |
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks on the netlists and the placed database |
| `make check-four-state check-scan` | four-state reset simulation of the RTL, scan shift through every chain of the placed netlist, with the settling window of `scan_en` checked at every clock edge |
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
