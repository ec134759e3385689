================================================
Run r18: clock nets kept on M6 and M7, sign-off
================================================

This run takes the two fixes of run r17 to sign-off: the clock tree cells
locked through the global route stage's repairs (commit e0e6aa1) and the
new delay cells moved to their loads in the repair stage (commit 1ae6c7a).
It was made with ``make signoff`` in a clean checkout at commit e0e6aa1,
with ``build/`` linked to a folder that held r17's stages from synthesis
to the post-tree repair. Their inputs were unchanged by content, so make
began at the global route stage.

Stage times
===========

The stage times are given in the following table (seconds, from the make
log). The Liberty views took 76 to 77 s each.

========== ======= ========== =======
Stage      Time    Stage      Time
========== ======= ========== =======
grt        854     gds        28
route      3,427   views      27
eco        4,411   spef       50
final      23      sign-off   about 1,400
========== ======= ========== =======

Global route had no overflow (setup +6.4 ps, hold +5.0 ps). The route
stage ended with no marker, and so did the repair stage.

Verdict of revision A
=====================

The sign-off command's last line::

   SIGNOFF OPEN mju (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check but electrical passed, and the electrical miss is the pending
row, now with the figure of this run::

   fail slew/func/SS: 3 pins over; worst u_right_normalizer.assembled_key[144]$_DFF_P_/SI 0.1576 ns (at most 0.12), _126780_/A 0.1575 ns (at most 0.12)

The project's own scripts passed: targets (insertion delay, hold buffers,
SLVT share and utilization), the scan shift simulation (16 of 16 chains,
13,130 flops) and the four-state run (425 cycles). The figures against
r16 are given in the following table.

=================================== ================= =================
Figure                              r16               r18
=================================== ================= =================
Setup at SS                         +25.4 ps          +10.5 ps
Hold at FF, TT, SS                  +7.3, +11.6,      +0.6, +8.8,
                                    +15.0 ps          +24.8 ps
Pins above 120 ps at SS             3 (153.9 ps)      3 (157.6 ps)
Insertion delay at SS, FF           327.1, 223.4 ps   329.5, 228.3 ps
Mean arrival at SS, FF              284.5, 187.0 ps   281.1, 183.3 ps
Port skew, worst corner             36.6 ps           43.6 ps
Clock pin slew at TT                38.9 ps           46.1 ps
Hold buffers, SLVT                  2.60%, 1.35%      2.52%, 1.31%
Static IR drop, VDD and VSS         0.94%, 0.93%      0.94%, 0.93%
Power at SS                         96.6 mW           96.5 mW
Cells, cell area                    85,387, 11,857    85,099, 11,828 um2
=================================== ================= =================

Clock nets
==========

The upper clock nets stayed on M6 and M7 through routing. The slowest
clock inputs on the extraction of the final database are given in the
following table, against r16 (ps at SS).

=========================== ====== ======
Net                         r16    r18
=========================== ====== ======
clknet_0_clk_regs           111.5  96.3
clknet_0_ring_clk_regs      107.5  103.9
clknet_trunk                94.7   101.1
clknet_3_0_0_clk_regs       99.6   82.8
clknet_5_1__leaf_clk_regs   below  104.5
=========================== ====== ======

The tree is faster where the nets left M4 and M5, but the two trunk-like
nets (the trunk and the ring root) are slow for their length, as run r17
found, and ``clknet_5_1__leaf_clk_regs``, which drives two leaf buffers,
lost its rule to congestion in the global route. The faster register
tree also moved setup and hold: setup fell from +25.4 to +10.5 ps and
hold at FF from +7.3 to +0.6 ps, and three left staging macros now trail
their earliest input register by up to 7.6 ps at FF (targets' macro lead
lines, which the script reports but does not judge). Revision B starts
from this database with those margins.

Transition in revision A
========================

Moving the delay cells to their loads did not clear the pins. The cell
``hold10621`` (the same logic as r16's ``hold10967``) delays two loads 28 um
apart, an address input of ``u_right_staging.g_word[2]`` and a scan input,
and both need the delay (hold slack 58.1 and 61.0 ps with it, against a
cell delay of 57 to 60 ps at FF). At the centre of the two it drives 35 um
of wire::

   u_right_staging.write_address[6]$_DFF_P_/QN -> hold10621 (HB4xp67, SLVT after the swap)
      -> u_right_normalizer.assembled_key[144]$_DFF_P_/SI   (140.1, 113.9)
      -> _126780_/A, INVx4, to waddr_in[6]                   (147.4, 140.9)

The placement estimate of the repair stage read 75.5 ps for this net, and
the extraction 157.6 ps, so the estimate cannot judge these nets. The
repair stage now returns loads that keep their hold margin without the
delay to the driver's net, and gives each group of loads more than 10 um
from the group of the first load a copy of the delay cell. The stage's
steps up to the reroute were run with that change on this run's routed
database::

   eco: 6 loads of hold buffers returned to the driver's net
   eco: 2 hold buffers copied for loads apart from the rest
   eco: pass 1 moved 385 of 963 hold buffers to their loads
   eco:     75.5 hold10621      u_right_normalizer.assembled_key[144]$_DFF_P_/SI

``hold10621`` now drives the scan input alone, and its copy the inverter.
The change has not been through routing and sign-off, so the three pins
stay open with this run's figure.

Revision B
==========

Revision B's stage started from this run's final database beside A's
checks. Its work list before and after the ECO is given in the following
table (``eco_b`` lines, SS for transition and setup).

=========================== ================ ================
Item                        Before the ECO   After buffering
=========================== ================ ================
Slow nets at macro inputs   208              0
Slow nets at scan inputs    346              0
Other slow nets             885              1
Hold at SS, TT, FF (WNS)    +19.8, +3.0,     +22.7, +8.9,
                            -4.7 ps          +8.0 ps
Setup at SS (WNS)           +10.9 ps         +10.9 ps
=========================== ================ ================

The stage swapped 1,383 cells to another threshold flavor, resized 45,
added 1,134 and moved 22 (0.03% of 85,271 instances). Hold buffers took
3.01% of the cell area and SLVT cells 1.84% of the cells. Setup at SS
started at +10.9 ps, against +25.4 ps for A's database in r16, because
of the faster register tree above.

The detailed route of its 5,093 touched nets ended with no marker. The
routed setup stage then read the following figures and swapped 93 drivers
to a faster flavor for transition, and none for hold::

   eco_b_setup: routed       setup SS   13.4 ps, hold SS   22.8, TT    9.0, FF    4.1 ps
   eco_b_setup: 93 Vt swaps for transition
   eco_b_setup: hold         setup SS   13.4 ps, hold SS   22.8, TT    9.0, FF    4.1 ps

The sign-off command's last line for revision B::

   SIGNOFF OPEN mju_b (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Every check but electrical passed (setup +13.4 ps at SS, hold +1.6 ps at
the worst corner with 10 ps of uncertainty, 0.026% of instances moved),
and electrical was open against its pending row::

   fail slew/func/SS: 19 pins over; worst clkbuf_leaf_290_clk_regs/A 0.1028 ns (at most 0.09), _091150_/B1 0.1012 ns (at most 0.09)
   fail slew/func/TT: 11 pins over; worst clkbuf_4_7__f_ring_clk_regs/A 0.09937 ns (at most 0.09), clkbuf_4_6__f_ring_clk_regs/A 0.09907 ns (at most 0.09)
   fail slew/func/FF: 13 pins over; worst clkbuf_4_7__f_ring_clk_regs/A 0.1044 ns (at most 0.09), clkbuf_4_6__f_ring_clk_regs/A 0.1041 ns (at most 0.09)

That is 19 pins at SS against r16's 36, and a worst of 102.8 ps against
112.3 ps. The split between clock and signal pins was not read. The slow
clock inputs are those of the table above (the trunk, the ring root and
``clknet_5_1__leaf_clk_regs``), which need the next tree.
