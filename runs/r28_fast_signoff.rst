===================================================
Run r28: the 1 GHz grade from an empty build folder
===================================================

This run builds the 1 GHz grade with ``make CONFIG=mju_fast`` from an
empty build folder on eight threads, on a new machine of the same kind.
The stages up to global route ran at commit 664705a, whose clock tree
stage leaves the cursor branch's registers out of the tap target (trial
G3, the next trial named in run r27). ``make signoff-fast`` then took it
on from the saved global route database at commit c80c00b, which keys the
repair stage for the grade (below) and changes no earlier stage.

Stage times
===========

The stage times are given in the following table.

=========== ========= =========== =========
Stage       Time (s)  Stage       Time (s)
=========== ========= =========== =========
synth       95        detail      37
floorplan   19        cts         180
taps        12        postcts     327
pdn         15        grt         3,888
scan        34        route       4,978
place       50        eco         not ended
resize      991       sign-off    not run
=========== ========= =========== =========

The first global route of the grt stage took 31 min 16 s. It ran 218
extra iterations against overflow in five rounds, and between rounds took
the non-default rule off one clock net each (``clknet_0_clk_cursor``,
``clknet_0_clk_copy``, a normalizer lane's gate net and one leaf net of
the branch), before it ended with no overflow (``GRT-0273``). Revision A's grt stage took 508 s in run r26. The route
ran beside the first stages of another build, so its time is not
comparable with r26's 2,333 s.

Clock tree (trial G3)
=====================

The tap step now finds the free registers' mean arrival without the
branch (256.4 ps at SS on the placement estimate, 2,586 registers). The
branch is 146.7 ps deep, so its root's target was 109.6 ps, and the
earliest net that a gate or the branch may take, ``clknet_0_clk``, the
clock gates' root, arrives at 132.8 ps. The branch's root went there, as
did every gate. The arrivals by branch at SS on the global route estimate
of the final grt database (``scripts/clock_report.tcl``) are given in the
following table.

===================================== ====== ======= ======= =======
Branch                                Sinks  SS min  SS mean SS max
===================================== ====== ======= ======= =======
cursor branch                         4,373  261.1   274.7   290.3
free registers                        2,586  224.1   246.6   282.6
macro clock pins                      34     179.1   232.8   247.4
``u_counters.u_counter_gate``         228    239.5   243.7   248.3
``u_counters.u_snapshot_gate``        228    236.9   241.3   243.5
``u_emitter.u_clock_gate``            428    259.3   263.5   268.6
``u_left_normalizer.u_clock_gate``    1,964  276.1   285.6   311.7
``u_left_staging.u_clock_gate``       422    255.6   262.7   272.0
``u_right_normalizer.u_clock_gate``   1,964  289.7   298.4   311.4
``u_right_staging.u_clock_gate``      422    264.5   273.5   286.0
``u_run_buffer.u_clock_gate``         191    282.4   288.6   293.4
all sinks                             12,840 179.1           311.7
===================================== ====== ======= ======= =======

The cursor's and the tie resolver's registers lie within 29.3 ps of each
other, against 53.6 ps in G2 and 77.1 ps on revision A's tree (run r27).
The branch arrives 28.1 ps after the free registers' mean, since it cannot
be tapped earlier than the gate root, and the two normalizer branches,
whose gates meet the same bound, arrive later still, as in revision A.

The figures of the three trials at the end of the post-tree repair and of
the global route stage, each on that stage's own estimate at SS, are
given in the following table.

=============================== ========== ========== ==========
Figure                          G0         G2         G3
=============================== ========== ========== ==========
Setup after post-tree repair    +12.7 ps   -21.4 ps   +12.6 ps
Hold after post-tree repair     -3.2 ps    -7.7 ps    +0.2 ps
Setup at the end of grt         +5.7 ps    -40.5 ps   +5.0 ps
Hold at the end of grt          +4.8 ps    +4.3 ps    +5.0 ps
Cursor spread at the end of grt 77.1 ps    53.6 ps    29.3 ps
Cell area at the end of grt     19,324 um2 19,282 um2 19,352 um2
=============================== ========== ========== ==========

``scripts/paths_report.tcl`` on the grt database, which reads the
functional SDC with its case analysis, gives the worst 50 setup endpoints
at SS as three groups: the core reset synchronizer to ``left_tready``
(+3.3 ps, 2 endpoints), cursor to cursor (+6.3 ps, 36 endpoints) and
``pair_tready`` to the pair FIFO's registers (+8.6 ps, 12 endpoints). The
pair FIFO's paths, G2's worst at -40.3 ps, are back with the others.

Repair stage for the grade
==========================

Revision A's repair stage, written for 1,176 ps and a 120 ps limit,
repairs no setup after routing and swaps flavors for transition above
100 ps. Commit c80c00b keys three steps to the grade and leaves revision
A's unchanged: a setup repair at SS on the extracted wires to a 5 ps
margin before the hold repair, flavor swaps above 84 ps, and the routed
hold step for every endpoint below 6 ps, which are revision B's working
limits (run r25).

On the routed database with extracted parasitics, the stage read
+1.9 ps setup and -29.6 ps hold in the flow's own view, where the scan
enable is left free so that shift paths take hold repair. It resized 137
cells and added 495 buffers for transition, one swap for setup and 1,784
hold buffers, and then rerouted 10,365 nets around the new and moved
cells, which started the router at 32,893 markers.

The stage's detailed route ran from 17:50, and after three passes it held
5,128 markers (pass times of about 10 minutes). It had not ended when this
record was closed at 19:00, so the grade has no final database, views,
sign-off verdict or own-check results from this run. ``signoff/pending``
keeps the grade's row.

Revision A beside it
====================

A ``make signoff`` of revisions A and B at commit c80c00b, in a second
clone with its own empty build folder, ran beside this run from 15:58. Its
clock tree database has the DEF digest ``7a64aca6...``
(``scripts/stage_digest.tcl``), that of revision A's clock tree database
built at commit 0e6ceeb, so the grade's keyed changes to the clock tree
stage leave revision A's tree as released. Its global route stage ended
at +5.5 ps setup and +5.1 ps hold. When the grade's route ended,
revision A's route took the router lock (``/tmp/mju-drt.lock``) ahead of
the grade's repair stage, which waits on the same lock. Revision A's run
was stopped at 17:36 so that the grade's repair stage could run, and A and
B were not built further.

What follows
============

The grade's next run resumes from this run's routed database. The repair
stage added 1,784 hold buffers and rerouted 10,365 nets, which cost more
router passes than the first route's tail, so the hold repair at global
route needs a closer look: its endpoints at -29.6 ps in the flow's view
include shift paths, which the functional sign-off does not time. Revision
A and B must then be built and signed off at the grade's commit, as the
release asks.
