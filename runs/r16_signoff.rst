=====================================================
Run r16: repair order, B's routed swaps, clock trials
=====================================================

This run takes on the three items that run r15 left open: three pins above
120 ps in revision A, and hold at FF and transition in revision B. It was
made with ``make signoff`` in a clean checkout at commit 3fd904f, with
``build/`` linked to a folder that held the stages from synthesis to
detailed routing of r15 (commit 35deb11 and 3e6e78e). Those stages' inputs
were unchanged by content, so make redid nothing before the repair stage.
Two earlier starts of this run at commits d61345b and 8eb102d, with a new
upper clock tree, were stopped in detailed routing (see the last section).

Transition in revision A
========================

The repair stage now repairs transition once more after its hold repair,
and hold after that, as the global route stage does (commit d61345b). It
did not clear the three pins. The stage times the routed database on its
extraction, and a net that a repair adds in the same session has no
parasitics there, so the timer falls back to wire load models, which the
kit does not have, and sees the net without its wire::

   [WARNING EST-0027] no estimated parasitics. Using wire load models.
   [INFO RSZ-0034] Found 9 slew violations.
   eco: hold10967 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL for hold10967/Y
   hold10967/Y                           120.00  153.73  -33.73 (VIOLATED)

The first hold repair added ``hold10967`` (HB4xp67) as in r15, the second
transition repair saw nothing on its net, and after the reroute the net
read 153.9 ps. The swap to SLVT after the reroute did not bring it below
the limit. The earlier diagnosis in run r15 (the order of the repairs)
was therefore incomplete. The next step is to give the added nets
parasitics before the repairs judge them, for example from the
incremental global route of the touched nets, or to resize such a driver
after the reroute and route its net again.

Verdict of revision A
=====================

The sign-off command's last line::

   SIGNOFF OPEN mju (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but electrical passed, including DRC (no marker), and the
electrical miss is the pending row (3 pins at SS in both modes, none at TT
and FF). The figures against r15 are given in the following table.

=================================== ================= =================
Figure                              r15               r16
=================================== ================= =================
Setup at SS                         +27.0 ps          +25.4 ps
Hold at FF, TT, SS                  +7.3, +11.5,      +7.3, +11.6,
                                    +14.9 ps          +15.0 ps
Pins above 120 ps at SS             3 (156.5 ps)      3 (153.9 ps)
Insertion delay at SS, FF           323.1, 221.7 ps   327.1, 223.4 ps
Port skew                           35.9 ps           36.6 ps
Hold buffers, SLVT                  2.59%, 1.35%      2.60%, 1.35%
IR drop                             0.94%             0.94% (5.93 mV)
Power                               96.6 mW           96.6 mW
Cells                               85,381            85,387
=================================== ================= =================

The project's own scripts passed: ``scripts/targets.tcl`` (insertion
delay 327.1 ps at SS, hold buffers 2.60% of cell area, SLVT 1.35% of
cells, utilization 53.99% at the floorplan), the scan shift simulation (16
of 16 chains, 13,130 flops) and the four-state check (425 cycles). The
clock figures of the final database with its SPEF::

   clk      slow  12840 sinks  min  222.6  mean  284.5  max  327.1  skew  104.4 ps
   clk      fast  12840 sinks  min  141.6  mean  187.0  max  223.4  skew   81.8 ps
   signal nets  86917:   924 from 90 to 120 ps,    1 above, worst 153.9 ps on net10966
   clock  nets    696:     4 from 90 to 120 ps,    0 above, worst 114.4 ps on clknet_0_clk_regs

The repair stage took 4,211 s, the final database, GDS, views and
extraction 116 s, the three Liberty views 66 to 72 s each, and the
sign-off command about 1,300 s beside revision B's stage.

Revision B
==========

Revision B's setup stage now works on the routed ECO without moving a cell
(commits d61345b and 3c3d69e). A driver of a net above 87 ps at SS takes
the next faster flavor, in up to two rounds, unless that takes its hold
slack below 3 ps. At an endpoint below 3 ps of hold at TT or FF, the cells
of its path, launching register included, take the next slower flavor
where setup at SS keeps 30 ps, the register's inputs 5 ps and the cell's
net stays under 87 ps. The hold swaps first found no cell, because the
instance names came from the timer without the database's escapes, so
every register was skipped. On r15's routed ECO the stage then made 102
swaps for transition and 2 for hold, and hold at FF went from +0.3 to
+3.7 ps.

In this run the ECO stage added 1,239 cells, resized 70, swapped 1,365
and moved 36 (0.04% of 85,664), with hold buffers at 3.19% of cell area
and SLVT at 1.89% of cells. The setup stage's lines::

   eco_b_setup: routed       setup SS   26.9 ps, hold SS   17.7, TT    7.4, FF    0.5 ps
   eco_b_setup: 92 Vt swaps for transition
   eco_b_setup: 3 Vt swaps for hold
   eco_b_setup: hold         setup SS   26.9 ps, hold SS   17.7, TT    8.8, FF    3.6 ps

The sign-off command's last line for revision B::

   SIGNOFF FAIL mju_b (not signed off): 27 passed; failed: slack; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

The slack check failed only because its pending row had nothing left to
cover: hold was +2.2 ps at the worst corner and setup +26.9 ps at SS. The
row is removed. The transition figures are given in the following table.

======================== ================= =================
Pins above 90 ps         r15               r16
======================== ================= =================
SS, all                  123 (127.0 ps)    36 (112.3 ps)
SS, signal pins          97                11 (107.9 ps)
TT and FF                23                24
======================== ================= =================

The 25 clock pins at SS are the inputs of the upper nets of A's tree
(``clknet_0_clk_regs``, ``clknet_0_ring_clk_regs``,
``clknet_3_0_0_clk_regs`` and the trunk), which B keeps frozen. The
worst signal pin is ``scan_enable_1/A`` (107.9 ps), whose driver was not
read. The drivers of ``wire2950/A`` and ``_127516_/A`` were SLVT already
on r15's ECO, so only a larger driver, with its net routed again, would
clear them.
Equivalence, the frozen table, DRC and the IR drop passed.

Upper clock tree for revision B
===============================

Four upper nets of r15's tree read 95 to 112 ps at SS after routing, over
revision B's 90 ps, and B keeps the tree frozen. Three ways of splitting
those nets were tried on r15's detailed placement. The two that reached
global route were judged there, with the global route estimate of a fresh
route of the stage's database (the same reading gave 308.5 ps for the
slowest sink of r15's tree, which routed at 323.1 ps). The trials are
given in the following table.

=============================================== ============ ============ ============= ==================
Tree                                            Slowest sink Slowest sink Worst upper   Setup, hold at the
                                                at the tree  at global    clock net at  end of global
                                                stage (ps)   route (ps)   global route  route (ps)
=============================================== ============ ============ ============= ==================
r15 (trunk buffer at the pin, no split)         320.3        308.5        120.9 ps      +15.2, +5.1
Trunk buffer a third of the way, upper BUFx24   331.4        338.0        76.7 ps       +4.6, +5.0
nets above 55 ps split in two at the centres
of their halves, gate outputs left whole
Trunk buffer at the pin and one halfway, the    329.5        352.3        90.8 ps       +20.5, +4.1
same split                                                                (trunk)
The same, with the clones of the two roots      323.2        not routed   113.8 ps on   --
beside them                                                               the estimate
=============================================== ============ ============ ============= ==================

A first version of the split also cloned the right normalizer's gated root,
which loaded its clock gate (ICGx2) with two BUFx24 and put one net at
138.5 ps and the slowest sink at 401.4 ps on the global route estimate.

The split brought every upper net below 90 ps, but it moved the two roots
apart, so the trunk had to reach four points spread over the die (two
roots at (60, 91) and (77, 38) um, two clones at (150, 59) and (111, 101)
um, 84 um of the trunk on M4 and M5). The gated branches start from those
roots and came 15 to 45 ps later. With the trunk's buffer a third of the
way from the pin, the pin's own driver took 29.5 ps to reach it. With the
clones beside the roots, the eastern clone still drove its half at
113.8 ps on the estimate. The run was therefore made with r15's tree,
which keeps revision A's insertion delay, and B's clock pins stay open.
A tree for B needs the trunk to end at one point near the centre and a
second level below the roots that is balanced against the gated branches,
which this run does not have.
