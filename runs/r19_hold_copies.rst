=========================================================
Run r19: delay cell copies in the repair stage, sign-off
=========================================================

This run takes the repair stage of commit f0f0aba to sign-off on run r18's
routed database. It was made in a clean checkout at commit 9d6f4cb, with
``build/`` linked to a folder that held r18's stages from synthesis to
detailed routing. Their inputs were unchanged by content, so make began at
the repair stage. Revision B was not run on it.

Stage times
===========

The stage times are given in the following table (seconds, from the make
log). The Liberty views took 55 to 62 s each.

========== ======= ========== =======
Stage      Time    Stage      Time
========== ======= ========== =======
eco        3,649   views      25
final      19      spef       55
gds        23      sign-off   about 1,070
========== ======= ========== =======

Delay cells
===========

In run r18, ``hold10621`` (HB4xp67) delayed a macro address input and a
scan input 28 um apart, and both loads read 157.6 ps at SS. The repair
stage now returns to the driver's net each load whose hold slack less the
cell's delay is at least 15 ps, and gives a load group more than 10 um
from the first one a copy of the delay cell::

   eco: 6 loads of hold buffers returned to the driver's net
   eco: 2 hold buffers copied for loads apart from the rest
   eco: pass 1 moved 385 of 963 hold buffers to their loads

The sign-off command found no pin above 120 ps at any corner. The slowest
signal pin was ``u_left_staging.entry_tail[200]$_DFF_P_/D`` at 106.6 ps
at SS, and the slowest clock pin ``clkbuf_4_7__f_ring_clk_regs/A`` at
104.5 ps at FF.

Verdict of revision A
=====================

The sign-off command's last line::

   SIGNOFF FAIL mju (not signed off): 26 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical check failed only because the pending row for it had
nothing left to cover, and the row was removed (commit c751d21). The slack
check failed on one endpoint at FF in both modes::

   fail hold/func/FF: -0.000745 ns (at least 0), u_run_buffer.group_write_data[0][55]$_DFF_P_/QN to u_cursor.group_size[9]$_SDFFE_PP0P_/SI

The repair stage repairs hold with a 10 ps margin before its reroute. The
reroute and the routed transition swaps that follow it took this scan
input to -1.0 ps on the stage's own report. The stage now ends with a
hold step on the routed wires (commit 29151ba). Each endpoint below 2 ps at
TT or FF gets the cells of its path one flavor slower, where setup at SS
keeps 30 ps and the cell's net stays under 100 ps. Tried on this run's
final database with its extracted parasitics, the step swapped the
launching register and brought the endpoint to +6.5 ps::

   eco: u_run_buffer.group_write_data\[0\]\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_cursor.group_size\[9\]$_SDFFE_PP0P_/SI, -1.0 to 6.5 ps
   eco: 1 cells swapped to a slower flavor for hold

The project's own scripts passed: targets (insertion delay 328.0 ps at SS,
hold buffers 2.52%, SLVT 1.31%, utilization 53.99%), the scan shift
simulation (16 of 16 chains, 13,130 flops) and the four-state run (425
cycles). The figures against r18 are given in the following table.

=================================== ================= =================
Figure                              r18               r19
=================================== ================= =================
Setup at SS                         +10.5 ps          +10.5 ps
Hold at FF, TT, SS                  +0.6, +8.8,       -0.7, +7.6,
                                    +24.8 ps          +23.6 ps
Pins above 120 ps at SS             3 (157.6 ps)      0 (106.6 ps)
Insertion delay at SS, FF           329.5, 228.3 ps   328.0, 226.9 ps
Mean arrival at SS, FF              281.1, 183.3 ps   279.9, 182.4 ps
Hold buffers, SLVT                  2.52%, 1.31%      2.52%, 1.31%
=================================== ================= =================

What was not run: revision B on this database, and the repair stage with
the new hold step from its start (run r21 does both).
