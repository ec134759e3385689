=================================================
Run r15: clock rule, late transition repair, hold
=================================================

This run takes on the three classes that run r14 left open in revision A
(the clock trunk's width markers, transition after routing, and hold at
FF), and the clock nets that revision B cannot change. ``make signoff``
ran from a clean checkout with ``build/`` linked to an empty folder and
eight threads. It was started at commit 35deb11 and stopped in the global
route stage (see Transition), then started again at 3e6e78e in the same
checkout. The stages from synthesis to the clock tree repair had the same
inputs and were not run again (their databases were identical to those of
a trial build at the same commit). Its sign-off step was started again at
e3a1dae, which runs revision B's stage beside A's checks.

Clock trunk width
=================

The deck's two M6.W.3 markers in r14 sat on the clk trunk next to its
driver. The trunk's rule gave M6 and M7 twice the minimum width (64 nm),
and the deck forbids every even multiple of the minimum on these layers.
The rule now gives three times the minimum (96 nm) with twice the spacing.
The router reported 113 Rect Only markers on M6 and M7 after its first
pass, which it cleared in the next passes.

Clock nets
==========

On r14's routed database, five upper clock nets were above 90 ps at SS,
all driven by the largest buffer. The tree stage now puts every upper net
that is still above 45 ps on the placement estimate, after the drivers are
upsized, on the trunk's rule (20 nets). A first try with the rule on all
94 upper nets made global routing disable it net by net to clear overflow
(two nets in the first 60 extra iterations), and was stopped.

The worst upper nets at SS are given in the following table, on the routed
databases before the repair stage (SPEF of the repair stage's first
extraction, read with ``set_wire_rc`` and the functional constraints).

================================ ========= =========
Net                              r14 (ps)  r15 (ps)
================================ ========= =========
``clknet_5_1__leaf_clk_regs``    138.4     72.8
``clknet_ring_trunk``            113.9     70.1
``clknet_0_ring_clk_regs``       99.7      109.2
``clknet_trunk``                 95.3      95.3
``clknet_3_6_0_clk_regs``        90.3      67.9
``clknet_0_clk_regs``            below 90  115.5
``clknet_3_0_0_clk_regs``        below 90  99.7
================================ ========= =========

Every clock pin is now below A's 120 ps. Four nets stay above B's 90 ps.
The global route put parts of ``clknet_0_clk_regs`` (130 um on M4, 109 um
on M5) and ``clknet_3_0_0_clk_regs`` on M4 and M5, where the rule does not
apply. A full global route of the post-CTS database
kept both on M6 and M7 (75.2 ps on its estimate), with the rule on M6 and
M7 alone, on M4 to M7, or with single spacing, while a full route of the
database after the stage's repairs put them on M4 and M5 again (120.9 ps),
so the move comes with the cells that the repairs add. ``clknet_trunk`` read 95.3 ps in both runs, which was
not looked into.

Transition
==========

In r14 the routed database had pins up to 495.8 ps before the repair stage,
and 25 pins stayed above 120 ps after it. The nets that stayed had routes
far longer than their pins' spread. ``net2130`` (driver ``wire2131``, a
BUFx3, and two AO221 inputs 24 um away) had 149.7 um of wire and 22.9 fF,
and 82 signal nets had more than 40 um of wire beyond twice their
half-perimeter, 21 of them in the 20 um square above the left staging row
at (40, 40) um. The global route stage repaired transition before its hold
repair only, so the nets that the later repairs and incremental routes
changed were not checked again. A delay cell (``hold8336``) drove its wire
at 407 ps. The stage now
repairs transition once more after the hold repair, on the new routes, and
hold again after that (179 violations, 281 buffers, then 23 hold buffers),
since that repair alone left hold at -33.4 ps.

A full global route at the end of the stage, meant to take the upper clock
nets back to M6 and M7, was tried and taken out. It took the stage from
750 s to 1,319 s, and it put signal nets on new detours that the repairs
had not seen (``wire4117/A`` at 502.8 ps, hold -4.0 ps).

Pins above 120 ps at SS, on the routed database before the repair stage,
are given in the following table.

====================================== =============== ===============
Figure                                 r14             r15
====================================== =============== ===============
End of global route, estimate          not read        1, 120.9 ps
Routed, before the repair stage (SPEF) 253, 495.8 ps   6, 125.0 ps
====================================== =============== ===============

The r15 pin at the end of global route is the input of
``clkbuf_3_2_0_clk_regs``.

Hold
====

The repair stage repaired hold to 5 ps in r14, and the reroute that
follows moved one endpoint to -2.8 ps at FF. Revision B's stage repaired
to 2 ps and ended at -4.7 ps. The margins are now 10 ps in A and 8 ps in
B. The routed database before repair read -10.9 ps, and the repair stage
added 829 hold buffers in the functional pass and 10 in the scan pass.
The sign-off figures for hold, at the worst of both modes, are given in
the following table.

====== ========== ==========
Corner r14 (ps)   r15 (ps)
====== ========== ==========
SS     +17.1      +14.9
TT     +10.5      +11.5
FF     -2.8       +7.3
====== ========== ==========

Hold buffers went from 1.90% to 2.59% of cell area (3,023 cells).

Stage times
===========

The stage times are given in the following table (seconds, from the make
logs). The stages from synthesis to the clock tree repair ran in the first
start.

========== ======= ========== =======
Stage      Time    Stage      Time
========== ======= ========== =======
synth      64      grt        828
floorplan  14      route      3,005
taps       13      eco        3,332
pdn        13      final      16
scan       30      gds        24
place      45      views      21
resize     535     spef       39
detail     28      Liberty    43 to 46 each
cts        120     sign-off   1,021
postcts    95
========== ======= ========== =======

Global route had no overflow (setup +15.2 ps, hold +5.1 ps). The route
stage ended with no marker after 6 passes, and the repair stage with none.

Verdict of revision A
=====================

The sign-off command's last line::

   SIGNOFF FAIL mju (not signed off): 25 passed; failed: drc, slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drc and slack checks failed only because their pending rows had
nothing left to cover: the deck found no marker, setup was +27.0 ps at SS
and hold +7.3 ps at FF in both modes. Both rows are removed. Electrical
stays open on three pins at SS (156.5 ps), on the net of a hold buffer
that the repair stage added after its own transition repair. The repair
stage repairs transition before hold, as the global route stage did
before this run, and the same reordering is the next step there.

The project's own scripts passed: ``scripts/targets.tcl`` (insertion
delay 323.1 ps at SS, hold buffers 2.59% of cell area, SLVT 1.35% of
cells, utilization 53.99% at the floorplan), the scan shift simulation (16
of 16 chains, 13,130 flops) and the four-state check (425 cycles). The IR
drop was 0.94% (5.93 mV), with 96.6 mW in all.

The clock figures of the final database with its SPEF are given below::

   clk      slow  12840 sinks  min  220.7  mean  283.5  max  323.1  skew  102.3 ps
   clk      fast  12840 sinks  min  140.9  mean  186.1  max  221.7  skew   80.9 ps
   ring_clk slow    324 sinks  min  174.1  mean  211.8  max  225.7  skew   51.5 ps
   signal nets  86911:   923 from 90 to 120 ps,    1 above, worst 156.5 ps on net10966
   clock  nets    696:     4 from 90 to 120 ps,    0 above, worst 111.5 ps on clknet_0_clk_regs

Revision B
==========

Revision B's stage ran on this run's final database of A, beside A's
checks. Its work list is given in the following table (``eco_b`` lines,
hold at FF in the functional mode with B's 10 ps).

=========================== ====== ====== ====== ======== ========
Step                        Slew   Slew   Slew   Hold FF  Setup SS
                            macro  scan   long   (ps)     (ps)
=========================== ====== ====== ====== ======== ========
A's database at B's limits  194    342    889    +2.9     +26.8
after 1,357 Vt swaps        25     33     23     +2.8     +26.8
after 31 in-place resizes   23     15     12     +2.8     +26.8
after buffering             0      0      2      +8.0     +26.8
=========================== ====== ====== ====== ======== ========

A's 10 ps hold margin left no hold endpoint for B at the start (r14: -8.8
ps). The stage added 1,224 cells, resized 68, swapped 1,350 and moved 24
(0.03% of 85,643), with hold buffers at 3.18% of cell area and SLVT at
1.88% of cells. The router ended with no marker, and the setup step read
setup +25.0 ps at SS and hold +0.3 ps at FF on the routed wires.

The sign-off command found hold at FF -0.4 ps on one endpoint in both
modes (``u_left_normalizer.assembled_key[44]`` to
``u_left_staging.entry_prefix[121]``/SI), and 123 pins above 90 ps at SS
(worst 127.0 ps on ``_068167_/A``, r14: 112 pins, worst 210.6 ps). At TT
and FF, 23 pins are over, the worst being clock buffer inputs of A's tree
(``clkbuf_3_2_0_clk_regs/A`` 110.7 ps at TT), which B keeps frozen.

The sign-off command's last line for revision B::

   SIGNOFF FAIL mju_b (not signed off): 26 passed; failed: drc; open: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The drc check failed only because its pending row had nothing left to
cover, and the row is removed. Setup was +24.8 ps at SS, hold +8.7 ps at
TT and +18.3 ps at SS, and the IR drop 0.94%. Equivalence and the frozen
table passed. The third start of ``make signoff`` (A's checks and all of
B) took 5,753 s and failed on the two verdicts.

The next steps are a transition repair after the hold repair in both
repair stages, a hold fix on the one endpoint after the reroute, and an
upper clock tree whose nets meet 90 ps after routing, for example a
second level under ``clknet_0_clk_regs``, which drives eight buffers and a
clock gate spread over the die.
