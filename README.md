# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Layout](runs/layout_routed.png)

Final layout of revision A (run r18, the same clock tree and placement as
the signed-off run r22): the 20 SRAM macros along the south, east and north
edges, the clock wires from the south-west corner, and the M8/M9 power
mesh.

Revision A is **signed off**: run r22 (`make signoff` from an empty build
folder at commit 7e34a26) ended with `SIGNOFF PASS mju`, and the project's
own checks passed. Revision B is **not signed off**. Its ECO on A's database
(run r22) met setup and hold and ended `SIGNOFF OPEN` with clock buffer
inputs of A's frozen tree above its 90 ps limit. Release 1.0 is not made,
since B is open. The open items are listed under Status.

The clock tree stage at the head of this repository is newer than the
signed-off run. It was changed for revision B's slews after run r22
(commit 9c3e881, run r23) and has been run to global route only, so the
figures below belong to the tree of run r22 until a full run is made.

## Targets and results

Each figure names the run that produced it (see `runs/README.rst`) and the
commit it ran at. Revision B is the timing ECO on revision A's routed
database, with 10 ps of hold uncertainty and a 90 ps transition limit.

The targets and the measured results are given in the following table.
Both columns come from run r22 (`make signoff` from an empty build folder
at commit 7e34a26).

| Target | Limit | Revision A (r22) | Revision B (r22) |
|---|---|---|---|
| Setup at SS, 850 MHz, 35 ps uncertainty | >= 0 | +10.5 ps | +13.7 ps |
| Hold at SS, TT, FF (A 5 ps, B 10 ps uncertainty) | >= 0 | +6.6 ps FF, +13.2 TT, +24.9 SS | +0.5 ps FF, +9.2 TT, +22.7 SS |
| Maximum transition | A 120 ps, B 90 ps | 106.6 ps, none over | 102.3 ps, 14 pins over at SS (all clock), 12 at TT, 13 at FF |
| Insertion delay from the clk pin, SS | <= 350 ps | 328.0 ps | tree frozen from A |
| Clock pin slew at TT | <= 60 ps | 45.3 ps | see B's sign-off report |
| Hold buffers | <= 10% of cell area | 2.52% | 3.00% (ECO stage report) |
| SLVT share | <= 25% of cells | 1.31% | 1.85% (ECO stage report) |
| Static IR drop per rail | <= 2% | 0.94% (5.93 mV) | see B's sign-off report |
| Die area | <= 31,330 um2 | 31,325 um2 (201.42 x 155.52 um) | same outline |
| Starting utilization | 54% +/- 1 | 53.99% | same |
| Router markers | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no marker | no marker |
| Instances moved by the ECO | <= 3% | n/a | 4 of 85,238 (0.005%); 1,099 added, 32 resized, 1,399 swapped |
| Cells | about 50,000 planned | 72,535 at synthesis, 85,101 placed | |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN (transition pending) |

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
`build/mju/signoff_b.log`. From an empty build folder it takes about
3 h 20 min on eight threads through revision A's sign-off and 4 h 40 min
with revision B's (run r22), most of it in the route and the two repair
stages.

## RTL freeze

The RTL is frozen at commit 077982a. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in `runs/`. No RTL change has been made since.

## Status

Revision A is signed off by run r22. Revision B is not, and its item is
listed in `signoff/pending` with its figure:

- Transition in revision B: 14 pins above 90 ps at SS (worst 102.3 ps),
  12 at TT and 13 at FF (run r22), all clock buffer inputs of
  A's tree, which B keeps frozen (the trunk, the register root, the ring
  root and one upper net). No signal pin is over. The fix belongs in A's
  clock tree stage. Run r20's trunk repeater cleared the inputs but added a
  stage to every sink (about 380 ps on the global route against 349.9 ps).
  Run r23 moved the trunk drivers north of the macro row, copied the roots
  with eight or more loads and moved leaf buffers to nearer branches: on
  the global route no clock input reads above 90 ps and the slowest sink
  reads 348.0 ps. That tree is committed (9c3e881) but not yet routed or
  signed off, and revision A needs a new sign-off with it, since B starts
  from A's database.
- Release 1.0 has not been made, because revision B is not signed off.

The sign-off command is used as installed. No check of its own is
replaced by a project script.
