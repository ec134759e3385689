# Nueces-MJU

Nueces-MJU is the composite-key merge-join unit of the analytics accelerator.
It takes two relations as 512-bit AXI4-Stream row streams sorted on the same
key of up to six columns, normalizes each key into a 48-byte byte-comparable
string, merges the two streams, and sends the row-ID pairs of their inner
equi-join on a 64-bit AXI4-Stream. Configuration and counters sit on the
accelerator's 16-bit register ring. The block is one flat ASAP7 design with
20 SRAM macros, built for 850 MHz at SS (0.63 V, 100 C).

![Layout](runs/layout_routed.png)

Final layout of revision A (run r33): the 20 SRAM macros along the south,
east and north edges, the clock wires from the south-west corner, and the
M8/M9 power mesh.

Release 1.0.2 is the last signed-off release. It carries the repaired
configuration and snapshot handshakes between `clk` and `ring_clk`
around resets (section "RTL freeze"). Run r33 built both revisions with
`make signoff` from an empty build folder, at commit b1dad78 up to the
repair stage on the routed database and at commit 1ebf8da from the swap
stage that follows it: `SIGNOFF PASS mju` for revision A and `SIGNOFF PASS
mju_b` for revision B, the timing ECO on A's routed database, and the
project's own checks passed for both (run r33's record).

The 1 GHz grade, `mju_fast`, is a third configuration. Run r29 signed it
off at commit c294ca8 on the RTL before the repair, and it has not been
built from the repaired RTL, so it is not signed off at the current
commit and is not released.

## Targets and results

Revision B is the timing ECO on revision A's routed database, with 10 ps of
hold uncertainty and a 90 ps transition limit. The targets and the
measured results are given in the following table. Every figure of A
and B comes from run r33 (`make signoff` at commit 1ebf8da, release
1.0.2). Every figure of the 1 GHz grade comes
from run r29 (`make signoff-fast` at commit c294ca8, section "1 GHz
grade"), on the RTL before the repair, and the grade is not signed off at
the current commit. Each figure is as the sign-off command or the
project's target script reports it.

| Target | Limit | Revision A (r33) | Revision B (r33) | 1 GHz grade (r29, RTL before the repair) |
|---|---|---|---|---|
| Setup at SS, 35 ps uncertainty (A, B 850 MHz; grade 1 GHz) | >= 0 | +14.3 ps | +42.6 ps | +11.3 ps |
| Hold at FF, TT, SS (A 5 ps, B and grade 10 ps uncertainty) | >= 0 | +5.6, +12.0, +25.9 ps | +5.1, +14.6, +26.5 ps | +8.4, +15.6, +29.5 ps |
| Maximum transition | A 120 ps, B and grade 90 ps | 107.5 ps, none over | 87.0 ps, none over | 85.8 ps, none over |
| Insertion delay from the clk pin | <= 350 ps | 320.1 ps SS, 206.4 ps FF | 324.4 ps SS, 209.7 ps FF (A's tree) | 336.5 ps SS, 219.5 ps FF |
| Clock skew, spread of the clk sinks | none | 95.2 ps SS, 62.0 ps FF | 97.2 ps SS, 64.0 ps FF | 92.8 ps SS, 62.9 ps FF |
| Port registers against the mean arrival | sign-off's clocks check | 31.4 ps | 30.5 ps | 39.1 ps |
| Clock pin slew at TT | <= 60 ps | 34.5 ps | 34.9 ps | 45.3 ps |
| Rows per cycle, distinct prefixes | >= 1.0 | 1.000 | 1.000 | 1.000 |
| Pairs per cycle, cross product | >= 1.0 | 1.000 | 1.000 | 1.000 |
| Cycles for one tie | <= 5 | 3 | 3 | 3 |
| Hold buffers | <= 10% of cell area | 2.45% | 2.96% | 3.25% |
| SLVT share | <= 25% of cells | 1.08% | 1.78% | 2.32% |
| Scan shift, four-state (own checks) | pass | 16 of 16 chains, 425 cycles | 16 of 16 chains | 16 of 16 chains, 425 cycles |
| Power at SS, `func`, workload (estimate) | none | 96.7 mW | 96.8 mW | 113.0 mW at 1 ns |
| Static IR drop per rail | <= 2% | 0.94% (5.94 mV) | 0.94% (5.94 mV) | 1.10% (6.94 mV) |
| Die area | <= 31,330 um2 | 31,325 um2 (201.42 x 155.52 um) | same outline | same outline |
| Starting utilization | 54% +/- 1 | 54.28% | same | 53.99% |
| Router markers | 0 | 0 | 0 | 0 |
| DRC | no class beyond a stock block's | no marker | no marker | no marker |
| Instances moved by the ECO | <= 3% | n/a | none of 85,752; 690 added, 2,110 resized or swapped | n/a |
| Cells | about 50,000 planned | 72,784 at synthesis, 85,062 placed | 85,752 placed | 72,535 at synthesis, 91,963 placed |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS on the RTL before the repair |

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

## Release 1.0.2

Release 1.0.2 is made from commit 1ebf8da, which run r33 built and signed
off. It contains revision A (`mju`) and revision B (`mju_b`), each with
the views that `make views` and `make views-b` write: GDS, LEF abstract,
netlists with and without physical cells, SPEF, Liberty at SS, TT and FF,
and SDC by mode, as Nueces-MJU integration notes, section 2, lists them.
The release runs `signoff run signoff/mju.toml --release` and `signoff
run signoff/mju_b.toml --release` on r33's build, with nothing of A or B
on the pending list, ended with `SIGNOFF PASS mju: 28 passed` and
`SIGNOFF PASS mju_b: 29 passed`.

The following changed since release 1.0.1:

- The configuration and snapshot handshakes between `clk` and `ring_clk`
  are safe against a reset of either domain and at power-up (commit
  4998400, section "RTL freeze"). The netlist has 72,784 cells
  at synthesis, against release 1.0.1's 72,535.
- The testbench has directed cases for each reset of the handshakes
  (commit 66c09b0), and the interface, specification and integration
  notes describe the repaired behaviour.
- The floorplan keeps the outline fixed at RTL freeze (201.42 x 155.52 um)
  for every configuration, and the floorplan check holds the die to it
  (commit 363e144). The repaired netlist fills the core to 54.3%.
- A swap stage after the repair stage makes the cells of paths below
  5 ps of setup at SS one threshold flavor faster on the routed database
  (commit 1ebf8da). In run r33 it swapped three cells on the path from
  `pair_tready` into the pair FIFO, which the repair stage had left at
  -7.2 ps.

Release 1.0.1 was made from commit 0e6ceeb by run r26, and release 1.0
from commit b3942c3 by run r24. No ECO script or metal patch of either
layout exists outside the flow's own stages, so none is kept for their
commits.

## Revision B's ECO

Revision B's ECO starts from revision A's final database of run r33. The
figures before it are A's sign-off figures with B's 10 ps of hold
uncertainty, that is 5 ps less hold slack on every path, and the target
script's count of nets above 90 ps. The figures after it are B's sign-off
figures. They are given in the following table.

| Figure | A at B's limits (before) | B (after) |
|---|---|---|
| Hold WNS at FF, both modes | +0.6 ps | +5.1 ps |
| Hold WNS at TT, both modes | +7.0 ps | +14.6 ps |
| Hold WNS at SS, both modes | +20.9 ps | +26.5 ps |
| Hold TNS and failing endpoints, every corner | 0 ps, none | 0 ps, none |
| Nets above 90 ps | 839 signal nets, no clock net | none |
| Worst transition | 107.5 ps at SS | 87.0 ps at SS |
| Setup WNS at SS | +14.3 ps | +42.6 ps |
| Cells added | | 690 |
| Cells resized or swapped | | 2,110 (55 resized in place, the rest Vt swaps) |
| Instances moved | | none of 85,752 |
| Hold buffers | 2.45% of cell area | 2.96% |
| SLVT | 1.08% of cells | 1.78% |

The ECO swaps Vt on the slow nets first (1,902 swaps in its first step),
resizes 55 drivers in place, and then adds 81 buffers on the nets still
slow and 609 hold buffers where the swaps cost hold. Its last stage
swaps 192 more cells after the reroute, 190 for transition and 2 for
hold, and reads +42.6 ps setup and +5.3 ps hold at FF. The 2,110 cells
resized or swapped and the instances moved are the sign-off command's
count against A's database. Run r33's record gives the steps.

## Repeatability

Two clean builds of one commit at eight threads give the same database at
every stage from the floorplan to global route, compared by the DEF digest
of `scripts/stage_digest.tcl` (run r25). The stages after global route were
compared by their figures only: run r26 and a rebuild of release 1.0 on
another machine of the same kind agree in every figure that both report,
and so do runs r26 and r30 for A and B. The grade's build from an empty
build folder (run r31) has the databases of run r29 from the floorplan to
global route, where r29 had taken its stages to detailed placement from
run r28. Run r33's build from an empty build folder ended its global route
stage at the figures of an earlier start of the same run (+9.2 ps setup,
+5.1 ps hold), whose build folder was lost, so its databases were not
compared.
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
| `tests/` | four-state check bench, reset sweep bench; `tests/cases/` holds generated model cases and a bad copy of revision B's limits |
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

The coverage and mutant checks run the testbench and, as an extra bench
that the three sign-off configurations name, the reset sweep bench
(`tests/reset_sweep_tb.sv`). It resets the core at each of 24 consecutive
cycles of a join in which every left row ties with one right row, and
reads every counter back after each reset, which must be 0. The bench
check runs the testbench alone.

Flow targets, each saving its database in `build/mju/` and rerunning only
when the content of its inputs changes: `make synth floorplan taps pdn scan
place resize detail cts postcts grt route eco swap final`. The repair
stage (`eco`) repairs transition and hold on the routed database and
routes its changes again, and the swap stage (`swap`) then makes the
cells of paths below 5 ps of setup at SS one threshold flavor faster,
which keeps every wire. Hand-off views:
`make gds` (`build/mju/final/6_final.gds`) and `make views` (netlists, LEF
abstract, SPEF, Liberty models at SS, TT and FF, SDC by mode and its check,
in `build/mju/views/`). Revision B: `make eco-b views-b` into
`build/mju_b/`. `make signoff` builds revision A from a clean checkout and
runs `signoff run signoff/mju.toml --record` and the project's own checks
(`make targets scan-shift four-state`). Beside these it builds revision B
(`make views-b`) and runs `signoff run signoff/mju_b.toml --record` and
B's own checks (`make targets-b scan-shift-b`), logged to
`build/mju/signoff_b.log`. From an empty build folder A reached its
sign-off verdict after about 4 h of stage times on eight threads in
run r33, and B's part, which starts beside A's sign-off command, took
about 2 h 40 min, most of it in B's ECO and its detailed route. The same
targets with `CONFIG=mju_fast` build the grade.

## RTL freeze

The RTL is frozen at commit 077982a. From then on an RTL change needs a
reason from a report, a review or a failing test, and the change and its
reason are recorded in `runs/`. One RTL change has been made since:
commit 4998400 repairs the configuration and snapshot handshakes between
`clk` and `ring_clk` around resets of either domain and at power-up. Its
reason is the directed cases of the testbench added at commit 66c09b0,
each of which fails on the RTL of release 1.0.1 and passes on the repaired
RTL (run r32's record). The plan's description of the repaired handshakes
was reviewed as the design review's cases 16 to 21 record. Revisions A
and B were built again from the repaired RTL, since the change reaches
both netlists, and signed off as release 1.0.2 (run r33). The 1 GHz grade
runs the same RTL and has not been rebuilt from it.

## Open items

The pending list (`signoff/pending`) holds one row, the 1 GHz grade,
which has not been built from the repaired RTL. The following are known limits of the
sign-off, as the sign-off command reports them:

- The SRAM macros' timing views are typical only, so every path through a
  macro is an estimate.
- The macros' power is the specification's full-load estimate, so the
  power and the static IR drop are estimates.
- One set of RC rules serves the slow and the fast corner.
- The kit has no antenna rules, so the antenna check does not apply.
- The DRC deck runs on 68 of the die's 336 windows in each run, and the
  markers in the rules that stock blocks also break (19 rules for A and
  20 for B in run r33) are not judged.
- The macros are black boxes in DRC and LVS, taken as their LEF pins.
- In the shift mode a fresh OpenSTA session with the hand-off SDC leaves
  the registers behind clock gates untimed, since their test enable is
  held at 1, which the sign-off command times (run r26).
- The 1 GHz grade is not signed off at the current commit. Its sign-off
  (run r29, at commit c294ca8) rests on the RTL before the handshake
  repair, and the grade has not been built from the repaired RTL. Its
  build from an empty build folder at commit d3698a5 (run r31) reached
  global route with r29's databases and was not finished.
- Three control mutants survive the testbench in the sign-off command's
  mutant check, which passes with 17 of 20 caught (85%, at least 70%):
  in `mju_cursor`, a constant bit inverted in the reset branch of
  `fill_valid` (line 450) and in `side_done[LEFT]` (line 283), and
  `u_config_cdc.reset` stuck at 0 in the read-enable update (line 159).
  They were seen in both revisions' sign-off in run r33 and in local CI
  at the current commit. The testbench of this release adds only the
  directed reset cases, so no test aimed at them has been written yet.
- The reset sweep bench counts in the coverage and mutant checks only,
  and the sign-off command does not count it at a release. A fault that
  only it catches, such as a tie event register that keeps its value
  through a core reset (run r34), fails CI's coverage and mutant checks
  and passes every run of the testbench.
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
  command; that pair fitted in runs r26 (second pass), r30 and r33,
  with no other build running.
- The grade's setup swaps after the reroute stand both in the repair
  stage and in the swap stage, with the same floors. They are to be kept
  in the swap stage alone when the grade is built from the repaired RTL,
  since a change to the repair stage rebuilds revision A from that stage.
- The grade's repair stage finds hold buffers' wires by placement
  estimate only, and r28's hold buffers drove up to 114 ps once routed.
  In r29 the stage's flavor swaps after the reroute brought every pin under
  90 ps (85.8 ps at SS), but the step does not size or buffer, so a
  longer route could leave a pin over.

The sign-off command is used as installed. No check of its own is
replaced by a project script.
