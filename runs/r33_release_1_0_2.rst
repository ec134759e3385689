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
cts         163       B's ECO                --     
postcts     163       B's setup, views       --     
grt         1,073     B's sign-off           --     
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

``scripts/paths_report.tcl`` read the final database made from it, with its
extracted parasitics at SS, with the constraints read again on them as
sign-off reads them. One endpoint failed::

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

and read +14.3 ps setup and +5.7 ps hold. The run was stopped before
its hand-off SDC step, before sign-off, and continued from a copy of its build folder in a
fresh clone at 1ebf8da, where the content stamps left every stage up to
the repair stage as it was and ran the new stage and everything after it.

Revision A
==========

The sign-off command's last line::

   SIGNOFF PASS mju: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` and ``frozen`` are not applicable in a clone outside the
project's working folder, as in runs r26 and r30. ``--record`` wrote A's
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
01:27 and was still running when this record was written, so B has no
verdict yet. Its work list before the ECO::

   eco_b:   slew macro        384
   eco_b:   slew scan         487
   eco_b:   slew long        1124
   eco_b:   hold fast     WNS     0.7 ps  TNS       0.0 ps
   eco_b:   setup WNS 14.3 ps

Release
=======

The release bars (``signoff run --release``) had not been run on this
build when this record was written.
