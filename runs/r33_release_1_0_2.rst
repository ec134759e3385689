=====================================================================
Run r33: release 1.0.2, both revisions on the repaired handshakes
=====================================================================

This run builds revisions A and B from the repaired RTL of commit 4998400
with the floorplan of commit 363e144, which keeps the outline fixed at RTL
freeze, with ``make signoff`` on eight threads. Its first start, in a
fresh clone at 363e144, was stopped by the end of a session in the global
route stage, and a second start in the same build folder, after the clone
had taken commits that change only documents, was stopped in the repair
stage when the machine was replaced, which lost the build folder. The
second start had passed global route at +9.2 ps setup and +5.1 ps hold
with no overflow and ended its detailed route with no marker.
The third start, whose figures are given here, built every stage from an
empty build folder in a fresh clone at commit b1dad78, whose design files
are those of 363e144, starting at 21:48.

Stage times
===========

The stage times are given in the following table. Local CI ran beside
the resize to clock tree stages for 16 minutes, and B's ECO beside A's
sign-off command, as ``make signoff`` runs them.

=========== ========= ====================== =========
Stage       Time (s)  Stage                  Time (s)
=========== ========= ====================== =========
synth       107       route                  4,025
floorplan   21        eco                    5,235
taps        14        swap                   184
pdn         16        final, gds, views      88
scan        38        spef                   56
place       55        Liberty models         251
resize      682       hand-off SDC           273
detail      31        A's sign-off           2,008
cts         163       B's ECO                6,172
postcts     163       B's setup, views       340, 843
grt         1,073     B's sign-off           about 1,950
=========== ========= ====================== =========

The floorplan kept the frozen outline: a core of 197.1 x 151.2 um in a die
of 201.42 x 155.52 um (31,324.8 um2), at 54.3% utilization for the
repaired netlist's 9,436.2 um2 of cells and 6,741.5 um2 of macros. The
global route stage ended at +9.2 ps setup and +5.1 ps hold with no
overflow, as in the second start (r32: +7.7 and +5.1 ps).

The detailed route ended with no marker after 4,025 s, with a peak of
31.1 GB. The repair stage read +18.1 ps setup and -10.6 ps hold in the
flow's view on the routed database, repaired 301 slow pins (81 cells
resized, 350 buffers), added 671 hold buffers, moved 300 of its 672 hold
buffers to their loads, and rerouted 4,879 nets with no marker left. It
then swapped 55 drivers to a faster flavor for transition and none to a
slower one for hold, and ended at -7.1 ps setup and +5.7 ps hold (r32:
+6.2 and +2.9 ps).

Setup after the repair stage
============================

``scripts/paths_report.tcl`` read the final database made from it, with
its extracted parasitics at SS and the constraints read again on them,
as sign-off reads them. One endpoint failed::

   Startpoint: pair_tready (input port clocked by clk)
   Endpoint: u_pair_fifo.pop_count[9]$_SDFF_PP0_
   ...
     5    4.1   52.3   82.5 1155.5 v _104459_/Y (OR5x1_ASAP7_75t_L)
     4    3.0   42.6   74.1 1229.6 v _104460_/Y (OR5x1_ASAP7_75t_L)
     2    1.8   30.3   61.2 1290.8 v _104463_/Y (OR3x1_ASAP7_75t_R)
     1    0.6   12.5   42.9 1333.7 ^ _125611_/Y (XOR2x2_ASAP7_75t_L)
     1    0.6   11.5   21.9 1355.5 ^ _125612_/Y (AND2x2_ASAP7_75t_L)
   ...
                             -7.2   slack (VIOLATED)

This is the port path that limited setup in run r32 (+5.5 ps at sign-off).
The pair FIFO's registers hang under the register tree and capture at
230.6 ps, 52 ps before the budget's reference register under the
emitter's clock gate, and the path itself takes 481 ps after the 590 ps
budget. The next endpoint, ``u_pair_fifo.read_reserved[2]``, was at
+14.2 ps. The repair stage repairs setup only in the grade, and its
transition swaps and the reroute left this endpoint below zero.

The fix is a stage of its own after the repair stage, ``flow/swap.tcl``
(commit 1ebf8da), so that the repair stage and its 87 minutes are not run
again. On the extracted wires, with the port budgets' reference chosen on
them, each endpoint below 5 ps at SS gets the cells of its worst path one
threshold flavor faster, from the endpoint back, where the swap helps and
no pin of the cell falls below 2 ps of hold at TT or FF. A swap keeps
the footprint and every wire. On this database it swapped three cells::

   swap: _125612_ AND2x2_ASAP7_75t_L to AND2x2_ASAP7_75t_SL for setup at u_pair_fifo.pop_count\[9\]$_SDFF_PP0_/D, -7.1 to -3.4 ps
   swap: _125611_ XOR2x2_ASAP7_75t_L to XOR2x2_ASAP7_75t_SL for setup at u_pair_fifo.pop_count\[9\]$_SDFF_PP0_/D, -3.4 to 3.4 ps
   swap: _104463_ OR3x1_ASAP7_75t_R to OR3x1_ASAP7_75t_L for setup at u_pair_fifo.pop_count\[9\]$_SDFF_PP0_/D, 3.4 to 21.2 ps
   swap: 3 cells swapped to a faster flavor for setup, 918 of 85062 cells SLVT

and read +14.3 ps setup and +5.7 ps hold. The run was stopped in its
hand-off SDC step, before sign-off, and continued from a copy of its
build folder in a fresh clone at 1ebf8da, where the content stamps left
every stage up to the repair stage as it was and ran the new stage and
everything after it.

Revision A
==========

The sign-off command's last line::

   SIGNOFF PASS mju: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's working
folder, where the locked files are not found, and ``frozen`` because
A's configuration freezes nothing. ``--record`` wrote A's
rows of ``runs/signoff.csv``, which are carried over. The goals check
read the die at 31,325 um2 (at most 31,330), and setup at SS at +14.25 ps,
on the same endpoint as the swap stage (+14.3 ps). The project's own
checks passed::

   insertion_delay  320.1 ps at slow         at most 350 ps         PASS
   macro_lead       every macro judged at slow and fast
   hold_buffers     2.45% of cell area       at most 10%            PASS
   slvt_share       1.08% of cells           at most 25%            PASS
   utilization      54.28% at floorplan      54 +/- 1%              PASS
   slow_nets        839 signal nets of 90-120 ps and 0 above, for revision B
   scan_shift: 16 of 16 chains pass, 13,285 flops
   FOUR-STATE PASS 425 cycles checked

The main figures are given in the following table, beside release
1.0.1's and run r32's.

=================================== ================ ================ ================
Figure                              r26 (0e6ceeb)    r32 (4998400)    r33 (1ebf8da)
=================================== ================ ================ ================
Setup at SS, ``func``               +20.5 ps         +5.5 ps          +14.3 ps
Hold at FF, TT, SS                  +5.8, +12.5,     +4.8, +15.1,     +5.6, +12.0,
                                    +26.0 ps         +25.7 ps         +25.9 ps
Worst transition at SS              106.4 ps         115.7 ps         107.5 ps
Port registers against the mean     40.1 ps          37.1 ps          31.4 ps
Clock pin slew at TT                43.0 ps          36.7 ps          34.5 ps
Cells at synthesis, placed          72,535, 85,060   72,784, 85,101   72,784, 85,062
Cell area                           11,824.4 um2     11,888.3 um2     11,889.5 um2
Die area                            31,325 um2       31,484 um2       31,325 um2
Wire length                         607,133 um       597,038 um       597,136 um
Power at SS (estimate)              96.5 mW          96.6 mW          96.7 mW
Static IR drop                      0.94%            0.95%            0.94%
Insertion delay at SS, FF           329.8, 213.0 ps  322.3, 205.6 ps  320.1, 206.4 ps
Hold buffers, SLVT share            2.38%, 1.33%     2.46%, 1.05%     2.45%, 1.08%
=================================== ================ ================ ================

Revision B
==========

B's ECO started from A's final database beside A's sign-off command at
01:27. It ran for 6,172 s beside A's sign-off command and a local CI
run, and its detailed route ran iterations 0 to 4. Its edits, as the stages
log them::

   eco_b: 1902 Vt swaps for transition
   eco_b: 55 cells resized in place for transition
   eco_b: 81 buffers on slow nets
   eco_b: 690 cells added, 55 resized, 1878 swapped, 0 moved (0.00% of 84790)
   eco_b: hold buffers 353.8 um2 (2.97% of cell area), SLVT 1461 of 84790 cells (1.72%)
   eco_b: 3338 nets rerouted
   eco_b_setup: 190 Vt swaps for transition
   eco_b_setup: 2 Vt swaps for hold
   eco_b_setup: hold         setup SS   42.6 ps, hold SS   26.5, TT   14.1, FF    5.3 ps

The work list fell from 384 slow nets at macro inputs, 487 on scan paths
and 1,124 long ones, with hold at +0.7 ps at FF under B's 10 ps
uncertainty, to none by placement estimate. Setup rose from +14.3 to
+43.0 ps in the first step, the 1,902 swaps to faster flavors for
transition. Which of them sped up the paths into the pair FIFO was not
traced. The sign-off command's last line::

   SIGNOFF PASS mju_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

B's own checks passed: the target script at B's limits (insertion delay
324.4 ps at SS and 209.7 ps at FF, hold buffers 2.96%, SLVT 1.78%,
utilization 54.28%, no signal net above 90 ps) and the scan shift
simulation on B's netlist (16 of 16 chains). The frozen check found no
change to the logic, ports, pins, their order, the outline or the clock
tree. The main figures are given in the following table, beside release
1.0.1's.

=================================== ================ ================
Figure                              r26 (0e6ceeb)    r33 (1ebf8da)
=================================== ================ ================
Setup at SS, ``func``               +21.0 ps         +42.6 ps
Hold at FF, TT, SS                  +1.4, +8.7,      +5.1, +14.6,
                                    +22.3 ps         +26.5 ps
Worst transition at SS              86.6 ps          87.0 ps
Port registers against the mean     39.8 ps          30.5 ps
Clock pin slew at TT                42.2 ps          34.9 ps
Cells added, resized or swapped     757, 2,117       690, 2,110
Instances moved                     2 of 85,817      none of 85,752
Cell area                           11,904.7 um2     11,962.3 um2
Wire length                         609,636 um       598,970 um
Power at SS (estimate)              96.7 mW          96.8 mW
Static IR drop                      0.94%            0.94%
=================================== ================ ================

``make signoff`` ended with both revisions' checks passed (its last lines
are given under "Release").

Release
=======

``make signoff`` ended::

   revision B: every check passed
   make signoff: every check passed

after 10,723 s (2 h 59 min) of wall time from the copy of the build
folder, and about 6 h 13 min from the empty build folder, counting the
stage times above. The
release bars were then run on this build in the same clone, A's beside
B's views and sign-off command and B's after it::

   signoff run signoff/mju.toml --release --out build/release/mju
   SIGNOFF PASS mju: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mju_b.toml --release --out build/release/mju_b
   SIGNOFF PASS mju_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.0.2 is made from commit 1ebf8da. Its design files are those of
commit b1dad78, at which the stages up to the repair stage ran, with the
swap stage added. No ECO script or metal patch of the layouts of
releases 1.0 and 1.0.1 exists outside the flow's own stages, so none is
kept for their commits.
