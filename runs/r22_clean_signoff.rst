==============================================
Run r22: sign-off from an empty build folder
==============================================

Runs r18 to r21 reused earlier stages by content. This run builds both
revisions in one ``make signoff`` from a fresh clone at commit 7e34a26,
with ``build/`` linked to an empty folder, on eight threads. Its tree
stage is the one of runs r18 and r21, since the new tree of run r23 was
committed afterwards.

Stage times
===========

The stage times are given in the following table.

=================== ========= =================== =========
Stage               Time (s)  Stage               Time (s)
=================== ========= =================== =========
synth               89        route               3,727
floorplan           17        eco                 4,336
taps                14        final               20
pdn                 16        gds                 25
scan                43        views               26
place               61        spef                60
resize              763       Liberty SS, TT, FF  74, 76, 72
detail              30        A's sign-off        1,316
cts                 138       B's ECO             4,300
postcts             117       B's sign-off        about 1,850
grt                 1,016
=================== ========= =================== =========

Revision A
==========

Every stage gave the result of runs r18, r19 and r21, down to the repair
stage's one hold swap::

   eco: u_run_buffer.group_write_data\[0\]\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_cursor.group_size\[9\]$_SDFFE_PP0P_/SI, -1.0 to 6.5 ps

The sign-off command's last line::

   SIGNOFF PASS mju: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed::

   insertion_delay  328.0 ps at slow         at most 350 ps         PASS
   hold_buffers     2.52% of cell area       at most 10%            PASS
   slvt_share       1.31% of cells           at most 25%            PASS
   utilization      53.99% at floorplan      54 +/- 1%              PASS
   scan_shift: 16 of 16 chains pass, 13,130 flops
   FOUR-STATE PASS 425 cycles checked

Revision A is signed off by this run, from a clean checkout. Its figures
equal r21's: setup +10.5 ps at SS, hold +6.6 ps at FF, +13.2 ps at TT and
+24.9 ps at SS, the slowest pin 106.6 ps at SS, insertion 328.0 ps at SS and
226.9 ps at FF, static IR drop 0.94%. The targets script counts 914 signal
nets and 4 clock nets from 90 to 120 ps, the worst clock net being
``clknet_5_1__leaf_clk_regs`` at 101.6 ps.

Revision B
==========

B's ECO on A's final database ran as in run r21: 41 buffers halfway on
slow nets, 1,099 cells added, 32 resized, 1,399 swapped and 4 moved (0.00%
of 85,238), hold buffers 3.00% of cell area and SLVT 1.85% of cells. The
sign-off command's last line::

   SIGNOFF OPEN mju_b (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +13.7 ps and hold +0.5 ps at FF, +9.2 ps at TT and +22.7 ps
at SS with B's 10 ps uncertainty. The open check is transition, with the
figures of r21: 14 pins above 90 ps at SS (worst 102.3 ps on
``clkbuf_leaf_290_clk_regs/A``), 12 at TT and 13 at FF (worst 103.1 ps on
``clkbuf_4_7__f_ring_clk_regs/A``), every one a clock buffer input of A's
frozen tree. The tree of run r23 is the fix that was tried next.

B's sign-off time includes its views. ``make signoff`` ended with
``make signoff: every check passed``, since B's open item is on the
pending list. Both ``--record`` runs wrote ``runs/signoff.csv`` with the
same figures as r21.
