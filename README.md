# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Layout](runs/layout_routed.png)

Final layout of revision A (run r18): the 20 SRAM macros along the south,
east and north edges, the clock wires from the south-west corner, and the
M8/M9 power mesh.

The design is **not signed off**. The last full run (r18) ended with
`SIGNOFF OPEN` for revision A: every check passed except transition, where
three pins at SS stay above the 120 ps limit on one hold buffer's net.
Revision B's ECO on that database (run r18) met setup and hold and ended
`SIGNOFF OPEN` with 19 pins above its 90 ps limit at SS, the slowest of
them clock buffer inputs of A's frozen tree. Revision B's column below
still holds run r16's figures, apart from the status. The open items are listed under Status.

## Targets and results

Each figure names the run that produced it (see `runs/README.rst`) and the
commit it ran at. Revision B is the timing ECO on revision A's routed
database, with 10 ps of hold uncertainty and a 90 ps transition limit.

The targets and the measured results are given in the following table.
Revision A's figures come from run r18 (`make signoff` in a clean checkout
at commit e0e6aa1, which reused run r17's stages up to the post-tree
repair, since their inputs were unchanged), and revision B's from run r16
(commit 3fd904f).

| Target | Limit | Revision A (r18) | Revision B (r16) |
|---|---|---|---|
| Setup at SS, 850 MHz, 35 ps uncertainty | >= 0 | +10.5 ps | +26.9 ps |
| Hold at SS, TT, FF (A 5 ps, B 10 ps uncertainty) | >= 0 | +0.6 ps FF, +8.8 TT, +24.8 SS | +2.2 ps, worst corner |
| Maximum transition | A 120 ps, B 90 ps | 157.6 ps, 3 pins over at SS | 112.3 ps, 36 pins over at SS (25 clock), 24 at TT and FF |
| Insertion delay from the clk pin, SS | <= 350 ps | 329.5 ps | tree frozen from A |
| Clock pin slew at TT | <= 60 ps | 46.1 ps | see B's sign-off report |
| Hold buffers | <= 10% of cell area | 2.52% | 3.19% |
| SLVT share | <= 25% of cells | 1.31% | 1.89% |
| Static IR drop per rail | <= 2% | 0.94% (5.93 mV) | 0.94% (5.93 mV) |
| Die area | <= 31,330 um2 | 31,325 um2 (201.42 x 155.52 um) | same outline |
| Starting utilization | 54% +/- 1 | 53.99% | same |
| Router markers | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no marker | no marker |
| Instances moved by the ECO | <= 3% | n/a | 36 of 85,664 (0.04%); 1,239 added, 70 resized, 1,365 swapped, 95 swapped after routing |
| Cells | about 50,000 planned | 72,535 at synthesis, 85,099 placed | |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (transition pending) | SIGNOFF OPEN in r18 (transition pending) |

The first estimate of about 50,000 cells was corrected to the trial
synthesis at LANES 3 (72,547 cells, run r01), because the cursor's head
queues and the normalizer pipelines are larger than planned.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mju` |
| `sim/` | simulation models of the three SRAM macros, with their LEF pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model of the normalizer and the join, with its tests |
| `tests/` | four-state check bench; `tests/cases/` holds generated model cases and a bad copy of revision B's limits |
| `constraints/` | SDC by mode (`func`, `shift`) for revision A, and revision B's on top of them |
| `flow/` | synthesis settings, the Tcl stages from floorplan to the final database, revision B's ECO stage, GDS and hand-off views |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both revisions, the locked limits, B's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The flow needs OpenROAD, OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
`read_slang`, Verilator, Icarus Verilog, Python 3.11 and KLayout, and the
sign-off command `signoff`, which is the project's sign-off and is not part
of this repository. `.ci/run` installs Verilator, Icarus Verilog and the
other package manager tools when they are missing, and stops, naming the
tool, where it cannot.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's unit tests, the four-state check, the check that
revision B's limits differ from A's only in the transition limit and the
hold uncertainty, the flow through global placement with its own checks,
`signoff run --early` on the placed database and the floorplan and scan
check.

Flow targets, each saving its database in `build/mju/` and rerunning only
when the content of its inputs changes: `make synth floorplan taps pdn scan
place resize detail cts postcts grt route eco final`. Hand-off views:
`make gds` (`build/mju/final/6_final.gds`) and `make views` (netlists, LEF
abstract, SPEF, Liberty models at SS, TT and FF, SDC by mode, in
`build/mju/views/`). Revision B: `make eco-b views-b` into `build/mju_b/`.
`make signoff` builds revision A from a clean checkout and runs `signoff
run signoff/mju.toml --record` and the project's own checks (`make targets
scan-shift four-state`). Beside these it builds revision B (`make
views-b`) and runs `signoff run signoff/mju_b.toml --record`, logged to
`build/mju/signoff_b.log`. Through revision A's
sign-off it takes about 2 h 40 min on eight threads (run r15), most of it
in the route and repair stages.

## RTL freeze

The RTL is frozen at commit 077982a. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in `runs/`. No RTL change has been made since.

## Status

The design is not signed off. The items still open are listed in
`signoff/pending` with their figures:

- Transition in revision A: 3 pins above 120 ps at SS (worst 157.6 ps) on
  the net of a hold buffer that the repair stage adds, a delay cell that
  delays two loads 28 um apart (run r18). The repair stage now gives such
  loads a delay cell each; that change was tried up to the reroute and has
  not been through routing and sign-off. All other checks pass.
- Transition in revision B: in run r18, 19 pins above 90 ps at SS (worst
  102.8 ps), 11 at TT and 13 at FF, with routed setup +13.4 ps and hold
  +1.6 ps at the worst corner, `SIGNOFF OPEN` with electrical alone
  open (r16: 36 pins at SS, worst 112.3 ps). The
  slowest are clock buffer inputs on A's trunk, ring root and one upper
  net, which B keeps frozen. The platform's extraction gives the trunk
  rule's wider wire no lower resistance (run r17), so these nets need
  repeaters in A's clock tree stage, judged on an estimate without the
  width. Equivalence, the frozen table, slack and DRC pass, with 0.03% of
  instances moved.
- Release 1.0 has not been made, because neither revision is signed off.

The sign-off command is used as installed. No check of its own is
replaced by a project script.
