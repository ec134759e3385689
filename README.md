# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Layout](runs/layout_routed.png)

Final layout of revision A (run r26): the 20 SRAM macros along the south,
east and north edges, the clock wires from the south-west corner, and the
M8/M9 power mesh.

Release 1.0.1 is the last signed-off release. Run r26 built both
revisions with `make signoff` from an empty build folder at commit
0e6ceeb: `SIGNOFF PASS mju` for revision A and `SIGNOFF PASS mju_b` for
revision B, the timing ECO on A's routed database, and the project's own
checks passed for both (run r26's record). Run r30 signed off the same
RTL again at commit d3698a5 with the same figures.

The current commit is **not signed off**. Commit 4998400 changes the RTL
after the freeze, to repair the configuration and snapshot handshakes
between `clk` and `ring_clk` around resets (section "RTL freeze"). Run r32
built revision A from it with `make signoff` from an empty build folder:
every check of the sign-off command and every own check passed except the
die-area goal, 31,484 um2 against at most 31,330 um2, because the
floorplan sized the core from the repaired netlist, which is 269 cells
larger. Commit 363e144 makes the floorplan keep the outline fixed at RTL
freeze (54.28% utilization for the repaired netlist). Its build, run r33,
had reached global route when this was written, and revision B has no
verdict on the repaired RTL, since its ECO on r32's database was still
routing (run r32's record). The misses stand
in `signoff/pending`.

The 1 GHz grade, `mju_fast`, is a third configuration. Run r29 signed it
off at commit c294ca8 on the RTL before the repair, and it has not been
built from the repaired RTL, so it is not signed off at the current
commit and is not released.

## Targets and results

Revision B is the timing ECO on revision A's routed database, with 10 ps of
hold uncertainty and a 90 ps transition limit. The targets and the
measured results are given in the following table. Every figure of A
and B comes from run r26 (`make signoff` from an empty build folder at
commit 0e6ceeb, release 1.0.1), and run r30 (the same at commit d3698a5)
gave the same figures. Every figure of the 1 GHz grade comes from run r29
(`make signoff-fast` at commit c294ca8, section "1 GHz grade"). The last
column is revision A built from the repaired RTL by run r32 (`make
signoff` from an empty build folder at commit 4998400), with its core
sized from its own netlist, before the outline was fixed. Each figure is
as the sign-off command or the project's target script reports it.

| Target | Limit | Revision A (r26) | Revision B (r26) | 1 GHz grade (r29) | A, repaired RTL (r32) |
|---|---|---|---|---|---|
| Setup at SS, 35 ps uncertainty (A, B 850 MHz; grade 1 GHz) | >= 0 | +20.5 ps | +21.0 ps | +11.3 ps | +5.5 ps |
| Hold at FF, TT, SS (A 5 ps, B and grade 10 ps uncertainty) | >= 0 | +5.8, +12.5, +26.0 ps | +1.4, +8.7, +22.3 ps | +8.4, +15.6, +29.5 ps | +4.8, +15.1, +25.7 ps |
| Maximum transition | A 120 ps, B and grade 90 ps | 106.4 ps, none over | 86.6 ps, none over | 85.8 ps, none over | 115.7 ps, none over |
| Insertion delay from the clk pin | <= 350 ps | 329.8 ps SS, 213.0 ps FF | 331.1 ps SS, 213.5 ps FF (A's tree) | 336.5 ps SS, 219.5 ps FF | 322.3 ps SS, 205.6 ps FF |
| Clock skew, spread of the clk sinks | none | 105.0 ps SS, 68.3 ps FF | 105.9 ps SS, 68.6 ps FF | 92.8 ps SS, 62.9 ps FF | 97.7 ps SS, 60.7 ps FF |
| Port registers against the mean arrival | sign-off's clocks check | 40.1 ps | 39.8 ps | 39.1 ps | 37.1 ps |
| Clock pin slew at TT | <= 60 ps | 43.0 ps | 42.2 ps | 45.3 ps | 36.7 ps |
| Rows per cycle, distinct prefixes | >= 1.0 | 1.000 | 1.000 | 1.000 | 1.000 |
| Pairs per cycle, cross product | >= 1.0 | 1.000 | 1.000 | 1.000 | 1.000 |
| Cycles for one tie | <= 5 | 3 | 3 | 3 | 3 |
| Hold buffers | <= 10% of cell area | 2.38% | 2.92% | 3.25% | 2.46% |
| SLVT share | <= 25% of cells | 1.33% | 1.99% | 2.32% | 1.05% |
| Scan shift, four-state (own checks) | pass | 16 of 16 chains, 425 cycles | 16 of 16 chains | 16 of 16 chains, 425 cycles | 16 of 16 chains, 425 cycles |
| Power at SS, `func`, workload (estimate) | none | 96.5 mW | 96.7 mW | 113.0 mW at 1 ns | 96.6 mW |
| Static IR drop per rail | <= 2% | 0.94% (5.93 mV) | 0.94% (5.93 mV) | 1.10% (6.94 mV) | 0.95% (6.02 mV) |
| Die area | <= 31,330 um2 | 31,325 um2 (201.42 x 155.52 um) | same outline | same outline | **31,484 um2 (202.45 x 155.52 um), over** |
| Starting utilization | 54% +/- 1 | 53.99% | same | same | 54.00% of its own core |
| Router markers | 0 | 0 | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no marker | no marker | no marker | no marker |
| Instances moved by the ECO | <= 3% | n/a | 2 of 85,817 (0.002%); 757 added, 2,117 resized or swapped | n/a | n/a |
| Cells | about 50,000 planned | 72,535 at synthesis, 85,060 placed | 85,817 placed | 72,535 at synthesis, 91,963 placed | 72,784 at synthesis, 85,101 placed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF FAIL (die-area goal) |

The first estimate of about 50,000 cells was corrected to the trial
synthesis at LANES 3 (72,547 cells, run r01), because the cursor's head
queues and the normalizer pipelines are larger than planned. The
throughput figures come from the testbench's workload run, which the
sign-off command runs on the RTL for each revision. The clock skew is the
spread of the latest arrivals at all `clk` sinks from the target script,
and the port figure is the sign-off command's largest distance of a
port register from the mean arrival, against which the port budgets
count.

Timing and power that involve the SRAM macros are estimates, since the
macros' timing views are typical only and their power is the
specification's full-load figure. The static IR drop rests on that power.

## Release 1.0.1

Release 1.0.1 is made from commit 0e6ceeb, which run r26 built and signed
off. It contains revision A (`mju`) and revision B (`mju_b`), each with
the views that `make views` and `make views-b` write: GDS, LEF abstract,
netlists with and without physical cells, SPEF, Liberty at SS, TT and FF,
and SDC by mode, as Nueces-MJU integration notes, section 2, lists them.
The release runs `signoff run signoff/mju.toml --release` and `signoff run
signoff/mju_b.toml --release` on r26's build, with nothing on the pending
list, ended with `SIGNOFF PASS mju: 28 passed` and `SIGNOFF PASS mju_b: 29 passed`.

Release 1.0 was made from commit b3942c3 by run r24. The RTL, the
floorplan, the clock tree and the intent of each stage are those of
release 1.0. The following changed:

- The post-tree repair stage mirrors cells in a fresh session. Two clean
  builds of one commit now give the same database at every stage up to
  global route, and A's figures are those of a clean rebuild of release
  1.0 on another machine (run r25).
- The hand-off SDC of each mode and revision is written from the timed
  final database as plain SDC, with the port budgets resolved, and is read
  in a fresh session beside the views alone (integration notes, section 2).
- `make signoff` runs revision B's own checks: the target script at B's
  limits and the scan shift simulation on B's netlist.
- The target script traces every macro's inputs to their registers at any
  depth and fails a macro that it cannot judge.
- Revision B's ECO keeps 6 ps of margin on transition (84 ps) and on hold
  at TT and FF, to cover the spread between builds.
- The specification states the clock skew of the cursor's paths, and run
  r26's record gives the worst paths of both revisions.

Commit 7220fb4, after the release, fixes the make rule that scans the
hand-off SDC check for warnings, which did not run in r26 (its logs were
searched after the run and hold none).

## Revision B's ECO

Revision B's ECO starts from revision A's final database of run r26. The
figures before it are A's sign-off figures with B's 10 ps of hold
uncertainty, that is 5 ps less hold slack on every path, and the target
script's count of nets above 90 ps. The figures after it are B's sign-off
figures. They are given in the following table.

| Figure | A at B's limits (before) | B (after) |
|---|---|---|
| Hold WNS at FF, both modes | +0.8 ps | +1.4 ps |
| Hold WNS at TT, both modes | +7.5 ps | +8.7 ps |
| Hold WNS at SS, both modes | +21.0 ps | +22.3 ps |
| Hold TNS and failing endpoints, every corner | 0 ps, none | 0 ps, none |
| Nets above 90 ps | 905 signal nets, no clock net | none |
| Worst transition | 106.4 ps at SS | 86.6 ps at SS |
| Setup WNS at SS | +20.5 ps | +21.0 ps |
| Cells added | | 757 |
| Cells resized or swapped | | 2,117 (54 resized in place, the rest Vt swaps) |
| Instances moved | | 2 of 85,817 (0.002%) |
| Hold buffers | 2.38% of cell area | 2.92% |
| SLVT | 1.33% of cells | 1.99% |

The ECO swaps Vt on the slow nets first (1,911 swaps in its first step),
resizes 54 drivers in place, and then adds buffers halfway on the nets
still slow and hold buffers where the swaps cost hold. Its last stage
swaps 193 more cells after the reroute, 187 for transition and 6 for hold.
That stage aims at 6 ps of hold at TT and FF but reads 3.3 ps at FF after
its swaps, and the sign-off reads +1.4 ps on the emitter's job queue,
whose registers are already of the slowest flavor that the stage swaps to.
The stage adds no hold buffer on the routed wires, so that endpoint keeps
its 1.4 ps. Run r26's record gives the steps.

## Repeatability

Two clean builds of one commit at eight threads give the same database at
every stage from the floorplan to global route, compared by the DEF digest
of `scripts/stage_digest.tcl` (run r25). The stages after global route were
compared by their figures only: run r26 and a rebuild of release 1.0 on
another machine of the same kind agree in every figure that both report,
and so do runs r26 and r30 for A and B. The grade's build from an empty
build folder (run r31) has the databases of run r29 from the floorplan to
global route, where r29 had taken its stages to detailed placement from
run r28.
Runs at another thread count are not expected to repeat.

## 1 GHz grade

The grade (`make CONFIG=mju_fast`, build folder `build/mju_fast/`) runs
the same RTL at 1 GHz at SS in revision A's die, with revision B's
reliability limits and its own locked limits (`signoff/mju_fast.limits.toml`).
Run r29 built it from the clock tree stage on at commit c294ca8 and signed
it off (`SIGNOFF PASS mju_fast: 28 passed`), with the stages before the
tree taken from run r28, whose inputs are unchanged. `make signoff-fast`
builds it and runs its sign-off and own checks. That sign-off rests on the
RTL before the repair of the reset handshakes (commit 4998400), and the
grade has not been built from the repaired RTL, so it is **not signed
off** at the current commit and is not released. Its figures below are
those of run r29.

Its clock tree gives the cursor's and the tie resolver's 4,373 registers
a branch of their own with one common clock path, and the free registers
one stage more than in revision A, so that they arrive with the branch.
The figures of run r29 are given in the following table, from the sign-off
command on the final database unless the row says otherwise.

| Figure | Limit | 1 GHz grade (r29, c294ca8) |
|---|---|---|
| Setup at SS, 1 GHz, 35 ps uncertainty | >= 0 | +11.3 ps, `pair_tready` to the pair FIFO |
| Setup at TT, FF | >= 0 | +107.7, +156.5 ps |
| Hold at FF, TT, SS, 10 ps uncertainty | >= 0 | +8.4, +15.6, +29.5 ps |
| Port registers against the mean arrival | sign-off's clocks check | 39.1 ps |
| Clock pin slew at TT | <= 60 ps | 45.3 ps |
| Maximum transition | 90 ps | 85.8 ps at SS, none over |
| Cursor registers' spread at SS (`scripts/paths_report.tcl`) | zero skew intended | 50.4 ps extracted, 32.5 ps at global route |
| Insertion delay from the clk pin (target script) | <= 350 ps | 336.5 ps SS, 219.5 ps FF |
| Clock skew, spread of the clk sinks (target script) | none | 92.8 ps SS, 62.9 ps FF |
| Hold buffers, SLVT share (target script) | <= 10%, <= 25% | 3.25%, 2.32% |
| Scan shift, four-state (own checks) | pass | 16 of 16 chains, 425 cycles |
| Router markers | 0 | 0 |
| DRC, LVS, equivalence, gate simulation | as for A | passed |
| Power at SS, `func`, workload at 1 ns (estimate) | none | 113.0 mW |
| Static IR drop per rail | <= 2% | 1.10% (6.94 mV) |
| Cell area, cells placed | none | 12,536.7 um2, 91,963 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (28 passed) |

The worst setup path is a port path, from `pair_tready` into the pair
FIFO's registers, whose budget counts from the register nearest the mean
clock arrival. Run r28 missed it by 23.9 ps for two reasons, which r29
removed. The free registers, which hold the pair FIFO, arrived 28 ps
before the cursor branch, and the flow chose its port reference before
any parasitics were loaded, so its repairs timed these paths against
another register than sign-off's. Run r29's record gives the stage times,
the tree's arrivals by branch and the before-and-after figures.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mju` |
| `sim/` | simulation models of the three SRAM macros, with their LEF pins |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model of the normalizer and the join, with its tests |
| `tests/` | four-state check bench; `tests/cases/` holds generated model cases and a bad copy of revision B's limits |
| `constraints/` | SDC by mode (`func`, `shift`) for revision A, and revision B's and the grade's on top of them |
| `flow/` | synthesis settings, the Tcl stages from floorplan to the final database, revision B's ECO stage, GDS and hand-off views |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of both revisions and the grade, the locked limits, B's limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, pictures and report excerpts |

## Tools

The flow needs OpenROAD (with its timer `sta`), OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, Python
3.11 and KLayout, and the sign-off command `signoff`, which is the
project's sign-off and is not part of this repository. `.ci/run` installs
Verilator, Icarus Verilog and the other package manager tools when they
are missing, and stops, naming the tool, where it cannot.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks, the model's unit tests, the four-state check, the check that
revision B's limits differ from A's only in the transition limit and the
hold uncertainty, and, for revision A and for the grade, the flow through
global placement with its own checks, `signoff run --early` on the placed
database and the floorplan and scan check.

Flow targets, each saving its database in `build/mju/` and rerunning only
when the content of its inputs changes: `make synth floorplan taps pdn scan
place resize detail cts postcts grt route eco final`. Hand-off views:
`make gds` (`build/mju/final/6_final.gds`) and `make views` (netlists, LEF
abstract, SPEF, Liberty models at SS, TT and FF, SDC by mode and its check,
in `build/mju/views/`). Revision B: `make eco-b views-b` into
`build/mju_b/`. `make signoff` builds revision A from a clean checkout and
runs `signoff run signoff/mju.toml --record` and the project's own checks
(`make targets scan-shift four-state`). Beside these it builds revision B
(`make views-b`) and runs `signoff run signoff/mju_b.toml --record` and
B's own checks (`make targets-b scan-shift-b`), logged to
`build/mju/signoff_b.log`. From an empty build folder A reached its
sign-off verdict after about 2 h 14 min on eight threads in run r26, and
B's part takes about 1 h 15 min more, most of it in the route and the two
repair stages. The same targets with `CONFIG=mju_fast` build the grade.

## RTL freeze

The RTL is frozen at commit 077982a. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in `runs/`. One RTL change has been made since:
commit 4998400 repairs the configuration and snapshot handshakes between
`clk` and `ring_clk` around resets of either domain and at power-up. Its
reason is the directed cases of the testbench added at commit 66c09b0,
each of which fails on the RTL of release 1.0.1 and passes on the repaired
RTL (run r32's record). The plan's description of the repaired handshakes
was reviewed as the design review's cases 16 to 21 record.

## Open items

The pending list (`signoff/pending`) holds three rows: revision A's die
area in run r32, which the fixed outline of commit 363e144 is to mend,
revision B, which has no verdict on the repaired RTL, and the grade, which
has not been built from it. The following are known limits of the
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
- Revision B's hold at FF is +1.4 ps, on the emitter's job queue. Its
  last stage aims at 6 ps but only swaps Vt on the routed wires, and the
  registers of that path are already of the slowest flavor it uses.
- In the shift mode a fresh OpenSTA session with the hand-off SDC leaves
  the registers behind clock gates untimed, since their test enable is
  held at 1, which the sign-off command times (run r26).
- The 1 GHz grade is not signed off at the current commit. Its sign-off
  (run r29, at commit c294ca8) rests on the RTL before the handshake
  repair, and the grade has not been built from the repaired RTL. Its
  build from an empty build folder at commit d3698a5 (run r31) reached
  global route with r29's databases and was not finished.
- The testbench's workload run measures `rows_per_cycle` over a window of
  3,000 cycles, shorter than the 4,096 cycles that the specification,
  section 7, gives for the figure. The run prints 1.000.
- The power-up rule (`ring_rst_n` falling at least one core cycle before
  `rst_n` rises) is a requirement on the accelerator, which the block
  cannot check. Where it is broken, the core can load the ring side's
  power-up values.
- A detailed route (about 30 GB, 32 GB in B's ECO in run r30) and a
  sign-off run (about 13 GB at its peak) do not fit beside each other on
  a machine of 47 GB. `make signoff` runs B's ECO beside A's sign-off
  command; that pair fitted in run r30 and in run r26's second pass,
  with no other build running.
- The grade's repair stage finds hold buffers' wires by placement
  estimate only, and r28's hold buffers drove up to 114 ps once routed.
  In r29 the stage's flavor swaps after the reroute brought every pin under
  90 ps (85.8 ps at SS), but the step does not size or buffer, so a
  longer route could leave a pin over.

The sign-off command is used as installed. No check of its own is
replaced by a project script.
