=====================================================
Run r29: the 1 GHz grade with a free register stage
=====================================================

This run builds the 1 GHz grade with ``make signoff-fast`` on eight
threads, in the build folder of run r28, from the clock tree stage on. The
stages before it are r28's, whose inputs are unchanged. Every stage from
the clock tree on ran at commit c294ca8 (trial G4), which changes three
things for the grade only and leaves revision A's and B's steps as they
were.

Causes found in run r28
=======================

The port budgets count from a reference register, the one nearest the
mean clock arrival, which the sign-off command's ``at_mean_arrival``
chooses when the constraints are read. Every stage of the flow read them
right after the database, before any parasitics, so the flow's reference
was another register than sign-off's. On r28's final database the flow's
choice arrived at 255.7 ps at SS and sign-off's at 295.2 ps, and
``pair_tready`` to ``u_pair_fifo.read_reserved[2]`` read +15.6 ps in the
flow's view and -23.9 ps in sign-off's. The repair stage read the
constraints again after its repairs, on extracted wires, which is why
setup fell from +1.9 to -24.0 ps in that stage's log without a change to
the path. ``scripts/paths_report.tcl`` had the same fault, so its port
path figures in runs r27 and r28 used the early reference. Its
register-to-register figures are not affected.

The register root's four slow inputs (95 to 118 ps routed) had a cause
beside the long wires: the macro tap step hung ``clkbuf_macro_0`` on the
root's net, 55 um from the root.

Changes (trial G4)
==================

- ``flow/reference.tcl``: in the grade, the clock tree, post-tree, global
  route and repair stages read the constraints again once their
  parasitics are there, so that the flow's reference is the one sign-off
  picks on the same wires.
- ``flow/cts.tcl``: a free register stage. Each half of the register root
  is moved to the centre of its own four loads, and a BUFx24 at its former
  place on the trunk drives it (``clkbuf_free_0``, ``clkbuf_free_1``). No
  gate, leaf or macro may tap the stage's nets, and no macro the root
  halves' nets.
- ``flow/eco.tcl``: after the reroute, every endpoint below 3 ps at SS has
  the cells of its worst path swapped one flavor faster, from the endpoint
  back, where the swap helps the endpoint and leaves the cell's pins above
  the 6 ps hold floor. SLVT is capped at a fifth of the logic cells.

The swap step was first tried on r28's final repair database with its
extracted wires, in a session of its own: 274 swaps over five rounds took
setup from -24.0 to -7.2 ps. The last misses were ``pair_tready`` paths
whose cells were all SLVT already.

Stage times
===========

The stage times are given in the following table. Nothing else ran
beside the route and repair stages.

=========== ========= =========== =========
Stage       Time (s)  Stage       Time (s)
=========== ========= =========== =========
cts         202       eco         4,506
postcts     266       final, gds  41
grt         3,589     views, spef 64
route       3,329     sign-off    1,627
=========== ========= =========== =========

Clock tree
==========

The tap step found the free registers at 256.6 ps at SS on the placement
estimate before the stage and at 275.1 ps after it. Each root half now
drives its four loads over at most about 30 um, and those loads read 22
to 30 ps on the estimate, against 77 to 87 ps in r28. The stage's own
nets read 32 and 35 ps. Two gates, the counters' and the run buffer's,
found taps nearer their targets on the gate tree's first level
(``clknet_1_0__leaf_clk``, ``clknet_1_1__leaf_clk``), and eight staging
macros took macro taps there too. The slowest of those nets read 66 ps on
the estimate.

The arrivals by branch at SS (``scripts/clock_report.tcl``) are given in
the following table, after the post-tree repair on the placement
estimate and at the end of the global route stage on its estimate.

===================================== ====== ============== ==============
Branch                                Sinks  SS mean, tree  SS mean, grt
===================================== ====== ============== ==============
cursor branch                         4,373  292.9          270.4
free registers                        2,586  282.0          271.2
macro clock pins                      34     260.7          239.3
``u_counters`` (two gates)            456    301.6          287.5
``u_emitter.u_clock_gate``            428    281.5          261.4
``u_left_normalizer.u_clock_gate``    1,964  304.1          287.9
``u_left_staging.u_clock_gate``       422    284.7          265.3
``u_right_normalizer.u_clock_gate``   1,964  304.3          289.7
``u_right_staging.u_clock_gate``      422    286.7          270.6
``u_run_buffer.u_clock_gate``         191    304.9          286.1
all sinks, spread                     12,840 242.5 to 315.5 222.6 to 315.3
===================================== ====== ============== ==============

At the end of global route the free registers arrive with the cursor
branch (271.2 against 270.4 ps), where r28 had them 28.1 ps earlier, and
about 5 ps before the mean of all registers. The normalizers remain about
18 ps after the cursor. The cursor's registers lie within 32.5 ps of each
other (29.3 ps in r28).

Global route
============

The first global route took 31 min 11 s with 225 extra iterations against
overflow, as in r28, and took the non-default rule off the same four
clock nets. The stage read -23.6 ps setup and -13.4 ps hold after it,
now against sign-off's reference, and ended at +6.1 ps setup and +5.0 ps
hold with no overflow and 19,306 um2 of design area. The worst 50 setup
endpoints (``scripts/paths_report.tcl``, which now reads the constraints
after the parasitics) are ``pair_tready`` to the pair FIFO (+5.8 ps),
the cursor loop (+6.1 ps, 35 endpoints) and the core reset synchronizer
to ``left_tready`` (+7.9 ps).

The figures at the end of the post-tree repair and of global route, each
on that stage's own estimate at SS, are given in the following table.
r28's setup figures were read against the early reference.

=============================== ============ ============
Figure                          r28 (G3)     r29 (G4)
=============================== ============ ============
Setup after post-tree repair    +12.6 ps     +12.0 ps
Hold after post-tree repair     +0.2 ps      +0.1 ps
Setup at the end of grt         +5.0 ps      +6.1 ps
Hold at the end of grt          +5.0 ps      +5.0 ps
Free registers after the cursor -28.1 ps     +0.8 ps
Cursor spread at the end of grt 29.3 ps      32.5 ps
Design area at the end of grt   19,352 um2   19,306 um2
=============================== ============ ============

Route and repair
================

The detailed route ended with no marker after 3,329 s, with nothing else
running (r28's took 4,978 s beside another build). On the routed
database with extracted parasitics, and now against sign-off's reference,
the repair stage read +7.1 ps setup and -13.9 ps hold (r28: +1.9 and
-29.6 ps against the early reference). It resized 126 cells and added
508 buffers for transition, found no setup miss, and added 1,346 hold
buffers (r28: 1,801). It rerouted 8,787 nets (r28: 10,365), whose detailed
route started at 30,528 markers and ended with none after 54 minutes.

After the reroute the stage swapped 15 drivers to a faster flavor for
transition (r28: 226) and none to a slower one for hold. The new setup
step found no endpoint below 3 ps and swapped nothing. The stage ended at
+11.6 ps setup and +7.3 ps hold in the flow's view, with no pin above
90 ps, after 4,506 s. SLVT cells are 2,134 of 91,963 logic cells.

Sign-off
========

The first ``signoff run signoff/mju_fast.toml --record`` failed
``electrical`` and ``slack`` on the pending list alone, since nothing
failed under the rows ``mju_fast:electrical`` and ``mju_fast:slack``
(``fail pending/*: nothing fails under the pending row ...: remove the
row``). It was stopped, the two rows were removed at commit d3698a5, which
changes no stage's input, and ``make signoff-fast`` ran again on the same
final database. Its verdict line::

   SIGNOFF PASS mju_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off figures against run r28 are given in the following table.

========================================= ============== ==============
Figure                                    r28            r29
========================================= ============== ==============
Setup at SS, ``func``                     -23.9 ps       +11.3 ps
Setup at TT, FF                           +81.4, +137.2  +107.7, +156.5
Hold at FF, TT, SS                        +6.6, +13.7,   +8.4, +15.6,
                                          +28.7 ps       +29.5 ps
Endpoints missing setup                   104            0
Port registers against the mean arrival   44.7 ps        39.1 ps
Worst transition at SS                    117.9 ps       85.8 ps
Clock pin slew at TT                      not read       45.3 ps
Mean ``clk`` arrival at SS                not read       274.1 ps
Power at SS, workload at 1 ns (estimate)  113.0 mW       113.0 mW
Static IR drop                            1.10%          1.10%
Cell area                                 12,627.6 um2   12,536.7 um2
Wire length                               639,420 um     623,960 um
========================================= ============== ==============

The worst setup path at SS is ``pair_tready`` to
``u_pair_fifo.end_count[1]`` and ``u_pair_fifo.pair_tdata[33]`` (+11.3
ps). The worst hold is +8.4 ps at FF inside the cursor
(``u_cursor.g_side[0].lookahead[0][359]`` to ``lookahead[1][358]``).
``scripts/paths_report.tcl`` on the final database with its SPEF gives
the cursor loop's worst setup as +16.0 ps and the cursor's registers a
spread of 50.4 ps at SS (49.1 ps in r28). The worst transition is on a
signal net (``u_run_buffer.capture[2][17]``'s scan input, 85.8 ps). The
register root's loads, 95.4 to 117.9 ps in r28, read 21.4 to 28.9 ps, and
the slowest clock inputs are now the trunk's loads (85.3 ps, the free
stage's buffers among them at 83.2 and 81.7 ps), which carry the same
load as in r28.

Own checks
==========

The target script passed: insertion delay 336.5 ps at SS and 219.5 ps
at FF (at most 350 ps), clock skew 92.8 ps at SS and 62.9 ps at FF
(138.7 and 98.2 ps in r28), hold buffers 3.25% of cell area (4,067
buffers), SLVT 2.32% of cells. Every macro was judged. The three
southern right staging macros (``g_word[4]`` to ``g_word[6]``) are clocked
2.6 to 5.0 ps after their earliest input register at FF, and the left
staging macros ``g_word[4]`` to ``g_word[6]`` lead theirs by 0.4 to
4.5 ps only. Sign-off's hold at those macros passed, with the hold
buffers that the flow put in front of them. The script's line on slow
nets still names revision B where it runs for the grade, a label fault
that is not yet fixed.

The scan shift simulation passed (``scan_shift: 16 of 16 chains pass,
13,130 flops``), as did the four-state check (``FOUR-STATE PASS 425
cycles checked``). ``make signoff-fast`` ended ``make signoff-fast: every
check passed`` after 33 min 41 s.

What follows
============

The grade is signed off by this run, but its stages before the clock
tree come from run r28's build folder, whose inputs are unchanged, so
no build of the grade from an empty build folder has yet been signed
off. Run r30, a ``make signoff`` of revisions A and B from an empty build
folder at commit d3698a5, was started beside this record. The grade's
own build from an empty build folder at the same commit, and the release
named 1.1, follow once both have passed.

Placement clustering and netlist work beyond the flavor swaps were not
tried, since the grade met its limits without them, and no report calls
for an RTL change.
