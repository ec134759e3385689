====================================================
Run r21: hold after the reroute, sign-off of A and B
====================================================

This run repeats run r19 with the repair stage's new hold step (commit
29151ba) and the ECO's halfway buffers for revision B (commit e2a5a29).
It was made with ``make signoff`` in the checkout of r19, updated to
commit c751d21. The clock tree stage is r18's by content, so make began
at the repair stage. Stage times: eco 4,399 s, final 23 s, gds 23 s, views
25 s, spef 50 s, Liberty 66 to 83 s each, A's sign-off about 1,310 s, and
B's ECO 4,454 s.

Revision A
==========

The repair stage ended as r19's did, and its hold step swapped one cell::

   eco: u_run_buffer.group_write_data\[0\]\[55\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_cursor.group_size\[9\]$_SDFFE_PP0P_/SI, -1.0 to 6.5 ps

The sign-off command's last line::

   SIGNOFF PASS mju: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed: targets (insertion delay 328.0 ps at
SS, 226.9 ps at FF, hold buffers 2.52%, SLVT 1.31%, utilization 53.99%),
the scan shift simulation (16 of 16 chains, 13,130 flops) and the
four-state run (425 cycles). Revision A is signed off by this run. Its
figures are given in the following table.

=================================== =================
Figure                              r21
=================================== =================
Setup at SS (ports, registers)      +10.5, +19.4 ps
Hold at FF, TT, SS                  +6.6, +13.2, +24.9 ps
Slowest pin at SS                   106.6 ps, none above 120 ps
Clock pin slew at TT                45.3 ps
Port skew, worst corner             42.7 ps (limit 58.8 ps)
Static IR drop, VDD and VSS         0.94%, 0.93%
Power at SS, workload               96.5 mW
Nets from 90 to 120 ps              914 signal, 4 clock
=================================== =================

Revision B
==========

B's ECO added 41 buffers halfway on the nets still slow after its swaps
and resizes, and in all 1,099 cells, with 32 resized, 1,399 swapped and 4
moved (0.00% of 85,238). The sign-off command's last line::

   SIGNOFF OPEN mju_b (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +13.7 ps and hold at FF +0.5 ps with B's 10 ps
uncertainty. The open check is transition: 14 pins above 90 ps at SS
(worst 102.3 ps on ``clkbuf_leaf_290_clk_regs/A``), 12 at TT and 13 at FF,
every one a clock buffer input of A's frozen tree. No signal pin is above
90 ps (run r18 had six, worst 101.2 ps). The tree that would clear these
pins and keep the insertion cap is the open work of run r20.
