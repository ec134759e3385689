====================================================
Run r27: the 1 GHz grade to global route, first look
====================================================

This run builds the 1 GHz grade (``make CONFIG=mju_fast``) from an empty
build folder, to global route only, beside release run r26, on eight
threads. Trial G0 ran on commit 0e6ceeb with the grade's configuration of
commit cb6aff0 added and revision A's clock tree, and trials G1 and G2 on
cb6aff0's clock tree stage and a first form of it. It reads where the cycle goes at
1,000 ps and tries one change to the clock tree. Nothing was routed.

Synthesis and placement
=======================

Synthesis with ABC's delay target at 1,000 ps gave a netlist that is byte
for byte the one of revision A at 1,176 ps (72,535 cells, 15,954.1 um2).
The ABC script maps the same gates for either target, so the grade's paths
are shortened by the repairs of the placement stages alone.

The design-rule and setup repair of the placement stage, at 1,000 ps,
ended at +11.1 ps with 18,585 um2 of cells, against +55.1 ps and
18,117 um2 for revision A at 1,176 ps. On the legal placement with ideal
clocks and placement parasitics (``scripts/paths_report.tcl``), the worst
50 setup endpoints at SS fall into three groups, given in the following
table.

=============================================== ========== =========
Launch to capture                               Worst      Endpoints
=============================================== ========== =========
``pair_tready`` to the pair FIFO's output       +10.1 ps   27
registers
cursor to cursor (head to ``*_head_tail``)      +12.0 ps   22
core reset synchronizer to ``left_tready``      +16.6 ps   1
=============================================== ========== =========

No path of the tie resolver, the normalizers, staging, the run buffer, the
emitter or a macro is among them. The ``pair_tready`` path has 590 ps of
input delay and 410 ps of the cycle left, through the output registers'
load enables.

Clock tree of revision A (trial G0)
===================================

With revision A's tree stage unchanged, the post-tree repair ended at
+12.7 ps setup and -3.2 ps hold (10 ps of hold uncertainty), and the global
route stage at +5.7 ps setup and +4.8 ps hold on the global route
estimate, with no overflow and 19,324 um2 of cells. The worst 50 endpoints
at global route are 39 cursor to cursor paths (worst +5.7 ps), 7
``pair_tready`` paths (+7.5 ps), 2 reset paths (+8.0 ps) and one input of
each row stream (+11.2 and +13.2 ps). The cursor's and the tie
resolver's 4,373 registers read from 229.5 to 306.5 ps at SS, 77.1 ps
apart: the 3,015 under the register root's copy spread over 77.1 ps, the
1,358 under the root itself over 27.6 ps.

Cursor branch (trials G1 and G2)
================================

The specification closes the cursor loop at zero skew. In G1, every
cursor and tie resolver register hangs on one buffer before the tree is
built. The builder gives that buffer's net a tree of its own (16 level-4
buffers and 180 leaves), and the buffer is then tapped like a clock gate.
In G2 the buffer is taken out once the builder has run, the branch's own
root takes its place, and that root gets a copy beside it, since its net
read 84.4 ps at SS on the estimate. The results after the post-tree
repair, on the placement estimate at SS, are given in the following table.

=============================== ========== ========== ==========
Figure                          G0         G1         G2
=============================== ========== ========== ==========
Setup after repair              +12.7 ps   -23.2 ps   -21.4 ps
Hold after repair (FF)          -3.2 ps    -52.8 ps   -7.7 ps
Cursor registers, spread        not read   27.7 ps    41.1 ps
Cursor mean against the others  not read   +42.1 ps   -6.0 ps
Worst cursor to cursor path     in the     +6.4 ps    +12.4 ps
                                worst 50
=============================== ========== ========== ==========

G0's post-tree database was replaced by G1's before its arrivals were
read, so its spread is known only at global route (77.1 ps, above).
G1's branch is 180 ps deep, so even at its earliest tap it arrived 42 ps
after the other registers. Every port budget counts from the mean arrival,
so the worst path became ``pair_tready`` (-27.1 ps), and the hold repair
left 2,107 endpoints into the late registers short (RSZ-0064). G2's branch
is 147 ps deep and arrives with the others. Its worst path is again
``pair_tready`` to the pair FIFO's registers, now at -21.4 ps::

   pair_tready launch:  reference pin u_cursor.g_side[1].lookahead[0][196]/CLK  306.6 ps
   capture:             u_pair_fifo.read_reserved[2]/CLK                         213.9 ps
                        (clkbuf_0_clk_regs_copy, clkbuf_3_6_0, clkbuf_4_12, leaf 78)

The pair FIFO's registers hang 92 ps before the register that the port
budget counts from, so the grade's worst path is a port register's skew,
not the cursor. The copy of the branch's root also widened the branch's
spread from 27.7 to 41.1 ps, because the two copies take the halves of
the branch on either side of the median.

G2 was also taken through the global route stage. It ended at -40.5 ps
setup and +4.3 ps hold with no overflow and 19,282 um2 of cells, against
+5.7 ps and +4.8 ps for G0. Of the worst 50 endpoints, 44 are the
``pair_tready`` paths (worst -40.3 ps) and 6 are cursor to cursor paths
(worst +5.3 ps). The cursor's registers read from 255.5 to 309.1 ps at
SS, 53.6 ps apart, against 77.1 ps on G0's tree.

The cause lies in the taps. The tap step aims every clock gate, and now
the branch, at the mean arrival of the registers reached through buffers
alone from the trunk (297.7 ps in G2's first tap), and that walk passes
through the branch's root, which is a buffer. The branch's 4,373
registers are thus counted as free registers and make up most of the
target, while the free tree that is left is shallower without them. At
global route its 2,602 registers arrive at a mean of 239.9 ps (earliest
194.3 ps), against 281.1 ps for the branch and 295.2 ps for the 5,851
gated registers, and the pair FIFO's registers are among its earliest,
at about 197 ps. The gates and the branch meet the target, and the free
registers do not.

What follows
============

The G2 tree is the grade's tree stage at commit cb6aff0, although G0 ends
better at global route, because the specification asks for the cursor at
zero skew and G2 is the step towards it whose remaining fault is known.
The next trial takes the branch's registers out of the tap target and
brings the free register tree and the branch to one arrival, by a later
tap of the branch or a deeper free tree, within the 350 ps insertion cap. The next runs of
the grade need the port registers at the mean arrival (the pair FIFO's and
the row streams' registers, which the specification gives no intentional
skew), a branch root that keeps one buffer or splits its loads without
widening the spread, and then the placement of the cursor with its head
queues. None of these has been tried, and the grade has not been routed.
