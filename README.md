# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Layout](runs/layout_routed.png)

Final layout of revision A (run r24): the 20 SRAM macros along the south,
east and north edges, the clock wires from the south-west corner, and the
M8/M9 power mesh.

Both revisions are **signed off** by run r24, which built them with `make
signoff` from an empty build folder at commit b3942c3: `SIGNOFF PASS mju`
for revision A and `SIGNOFF PASS mju_b` for revision B, the timing ECO on
A's routed database, and the project's own checks passed. Release 1.0 is
made from that run (see below).

## Targets and results

Revision B is the timing ECO on revision A's routed database, with 10 ps of
hold uncertainty and a 90 ps transition limit. The targets and the
measured results are given in the following table. Every figure comes
from run r24 (`make signoff` from an empty build folder at commit
b3942c3), as the sign-off command or the project's target script reports
it.

| Target | Limit | Revision A (r24) | Revision B (r24) |
|---|---|---|---|
| Setup at SS, 850 MHz, 35 ps uncertainty | >= 0 | +20.8 ps | +17.5 ps |
| Hold at FF, TT, SS (A 5 ps, B 10 ps uncertainty) | >= 0 | +5.8, +12.5, +25.1 ps | +1.5, +9.7, +23.1 ps |
| Maximum transition | A 120 ps, B 90 ps | 100.6 ps, none over | 88.4 ps, none over |
| Insertion delay from the clk pin | <= 350 ps | 330.2 ps SS, 212.1 ps FF | 332.5 ps SS, 214.4 ps FF (A's tree) |
| Clock pin slew at TT | <= 60 ps | 42.2 ps | 44.0 ps |
| Hold buffers | <= 10% of cell area | 2.36% | 2.89% |
| SLVT share | <= 25% of cells | 1.31% | 1.82% |
| Static IR drop per rail | <= 2% | 0.94% (5.93 mV) | 0.94% (5.93 mV) |
| Die area | <= 31,330 um2 | 31,325 um2 (201.42 x 155.52 um) | same outline |
| Starting utilization | 54% +/- 1 | 53.99% | same |
| Router markers | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no marker | no marker |
| Instances moved by the ECO | <= 3% | n/a | 4 of 86,195 (0.005%); 1,187 added, 1,447 resized or swapped |
| Cells | about 50,000 planned | 72,535 at synthesis, 85,008 placed | 86,195 placed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

The first estimate of about 50,000 cells was corrected to the trial
synthesis at LANES 3 (72,547 cells, run r01), because the cursor's head
queues and the normalizer pipelines are larger than planned.

Timing and power that involve the SRAM macros are estimates, since the
macros' timing views are typical only and their power is the
specification's full-load figure. The static IR drop rests on that power.

## Release 1.0

Release 1.0 is made from commit b3942c3, which run r24 built and signed
off. The commit that adds this section changes only documents, run records
and the pending list.
It contains revision A (`mju`) and revision B (`mju_b`), each with the
views that `make views` and `make views-b` write: GDS, LEF abstract,
netlists with and without physical cells, SPEF, Liberty at SS, TT and FF,
and SDC by mode, as Nueces-MJU integration notes, section 2, lists them.

The release runs `signoff run signoff/mju.toml --release` and `signoff
run signoff/mju_b.toml --release`, with nothing on the pending list, ended
with `SIGNOFF PASS mju: 29 passed` and `SIGNOFF PASS mju_b: 30 passed`.

## Revision B's ECO

Revision B's ECO starts from revision A's final database of run r24. The
figures before it are A's sign-off figures with B's 10 ps of hold
uncertainty, that is 5 ps less hold slack on every path, and the target
script's count of nets above 90 ps. The figures after it are B's sign-off
figures. Hold is the same in the `func` and `shift` modes at each corner,
and no endpoint fails in either, so the total negative slack is 0 in
every case. They are given in the following table.

| Figure | A at B's limits (before) | B (after) |
|---|---|---|
| Hold WNS at FF, both modes | +0.8 ps | +1.5 ps |
| Hold WNS at TT, both modes | +7.5 ps | +9.7 ps |
| Hold WNS at SS, both modes | +20.1 ps | +23.1 ps |
| Hold TNS and failing endpoints, every corner | 0 ps, none | 0 ps, none |
| Nets above 90 ps | 882 signal nets, no clock net | none |
| Worst transition | 100.6 ps at SS | 88.4 ps at SS |
| Setup WNS at SS | +20.8 ps | +17.5 ps |
| Cells added | | 1,187 |
| Cells resized or swapped | | 1,447 (25 resized in place, the rest Vt swaps) |
| Instances moved | | 4 of 86,195 (0.005%) |
| Hold buffers | 2.36% of cell area | 2.89% |
| SLVT | 1.31% of cells | 1.82% |

The ECO swaps Vt on the slow nets first (1,348 swaps in its first step),
resizes 25 drivers in place, and then adds buffers halfway on the nets
still slow and hold buffers where the swaps cost hold. Its last step swaps
85 more cells after the reroute. Run r24's record gives the steps.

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
3 h 14 min on eight threads through revision A's sign-off and 4 h 44 min
with revision B's (run r24), most of it in the route and the two repair
stages.

## RTL freeze

The RTL is frozen at commit 077982a. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in `runs/`. No RTL change has been made since.

## Open items

No item is on the pending list. The following are known limits of the
sign-off, as the sign-off command reports them:

- The SRAM macros' timing views are typical only, so every path through a
  macro is an estimate.
- The macros' power is the specification's full-load estimate, so the
  power and the static IR drop are estimates.
- One set of RC rules serves the slow and the fast corner.
- The kit has no antenna rules, so the antenna check does not apply.
- The DRC deck runs on 68 of the die's 336 windows in each run, and the
  markers in the 19 rules that stock blocks also break are not judged.
- The macros are black boxes in DRC and LVS, taken as their LEF pins.

The sign-off command is used as installed. No check of its own is
replaced by a project script.
