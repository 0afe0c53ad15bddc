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
testbench, the constraints and the flow through placement are complete at
full size. Scan, clock tree, routing and GDS stages are being brought up,
and no whole sign-off run has been made yet. RTL freeze has not been
declared.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput per stream | 875 Mpps or more | 875.04 Mpps | bench `workload`, commit 9a7fdae |
| Decision latency | within 7 cycles | 6 cycles (pause vector 7) | bench, every run |
| Bench, coverage, mutants | pass, 90% lines and branches | pass: 100% lines, 99.6% branches, 29 of 30 and 20 of 20 mutants caught | `signoff --only design,bench,coverage,mutants`, 9a7fdae |
| Setup at SS with OCV | no negative slack | +20.3 ps placed, ideal clocks | place-4 |
| Hold at SS and FF | no negative slack | not yet timed with a clock tree | |
| Port budgets and constraints | as specified | early sign-off passes lock, sdc, constrained, exceptions | `signoff --early` on place-4 |
| SLVT share | at most 32% | 17.5% of synthesized cells | place-4 synthesis |
| Static IR drop | within 2.5% a rail | not run | |
| Banned masters | none | none in the synthesized netlist or the placed database | `make check-masters`, place-4 |
| South pin order | bit for bit | matches, 407 pins | `make check-pins`, place-4 |
| Outline | 1.6:1, 54% start | 216.6 x 135.4 um die, 54.0% | place-4 |
| Size | about 48,000 cells | 76,156 synthesized at `N_PROFILES` = 8 | place-4 |

Figures from place-4 come from the RTL of commit 9a7fdae built with the
flow of commit f87962f. `runs/runs.rst` has every run.

## Open items

- The size is about 60% above the planned 48,000 cells (`runs/size.rst`).
  The rest is function that the register map needs, mostly the 8,192 drop
  counter flip-flops and their read multiplexers. `N_PROFILES` is 8, and 4
  comes nearer to the plan.
- Scan, clock tree, routing, GDS, the ECO stage and the whole sign-off run
  have not run to the end. `signoff/pending` lists what fails.
- One mutant of the last draw survives: the scan-mode hold of the ingress
  enqueue pair's write, which no functional run can see.
- The testbench does not reach drop-counter saturation, `N_PROFILES` other
  than the built value, or a register-port reset during an outstanding
  access.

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
| `make check-masters check-slvt check-pins check-floorplan` | the project's own checks |
| `.ci/run` | the CI checks |

The test command, which `.ci/run` runs, is

    signoff run signoff/afc_engine.toml --only lock,design,bench,mutants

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
