==============================================
Run r17: hold buffer nets and clock net layers
==============================================

This run rebuilt revision A from synthesis to detailed routing on a new
machine, with ``make route`` in a clean checkout at commit 7593e64 and
``build/`` linked to an empty folder. Its stages are the same as those of
run r16 by content, and its routed database served the three trials below.
None of them reached sign-off; run r18 carries the fixes.

========== ======= ========== =======
Stage      Time    Stage      Time
========== ======= ========== =======
synth      71 s    detail     31 s
floorplan  14 s    cts        128 s
taps       11 s    postcts    97 s
pdn        13 s    grt        891 s
scan       31 s    route      3,109 s
place      48 s
resize     552 s
========== ======= ========== =======

Hold buffer nets in the repair stage
====================================

Run r16 left three pins at 153.9 ps, the loads of ``hold10967``, a delay
cell (HB4xp67) that the repair stage adds and then times without
parasitics. A trial on a small routed design showed the size of the
effect: an HB4xp67 moved 30 um from its load read 47.4 ps before its net
was estimated and 150.9 ps after. A delay cell has the drive of an xp67
cell, so it must sit beside what it delays. The repair stage now moves
every new delay cell to the centre of its loads before legalizing, so
that the long wire stays with the driver in front of it, and it reports
the hold buffers' slowest loads on a placement estimate (commit 1ae6c7a).

The stage's steps up to the reroute were run on this run's routed
database. They moved 306 of the 839 new delay cells, and ``hold10967``
came out at 75.5 ps on the estimate::

   eco: pass 1 moved 306 of 839 hold buffers to their loads
   eco: pass 2 moved 0 of 839 hold buffers to their loads
   eco:     75.6 hold11252      u_left_staging.write_pointer[2]$_SDFF_PP0_/SI
   eco:     75.5 hold10967      u_right_normalizer.assembled_key[144]$_DFF_P_/SI

The routed figure comes from run r18.

Clock nets on the signal layers
===============================

Revision B's clock inputs above 90 ps sat on four upper nets in run r16.
The global routes of this run's clock nets were read from the database
after a fresh global route of the post-tree database, and after the global
route stage with its repairs. The following table gives the guide lengths
on M2 to M5 and on M6 and M7 (um).

========================== ============= =============
Net                        Fresh route   After stage
========================== ============= =============
clknet_0_clk_regs          23 / 341      270 / 65
clknet_3_0_0_clk_regs      23 / 129      101 / 49
clknet_0_u_left_normalizer 21 / 188      137 / 68
clknet_5_25__leaf_clk_regs 30 / 83       98 / 0
========================== ============= =============

The stage legalizes after each repair inside an incremental global route,
and that route gives a net whose pins moved the signal layers, so a clock
buffer nudged by a neighbouring repair took its net down to M4 and M5 at
minimum width. The stage now locks the clock tree cells through its
repairs (commit e0e6aa1). The same stage on this run's post-tree database
then gave the following figures, on the global route estimate.

=============================== ============ ============
Figure                          r17          Trial
=============================== ============ ============
Slowest clock input             120.9 ps     75.5 ps
Clock inputs above 90 ps        2            0
Slowest sink, SS                308.5 ps     298.7 ps
Mean sink, SS                   273.7 ps     261.9 ps
Setup, SS                       +15.2 ps     +6.4 ps
Hold, FF                        +5.1 ps      +5.0 ps
=============================== ============ ============

Width of the clock rule
=======================

The upper clock nets are on a rule of three times the minimum width on
M6 and M7, and the estimate divides their resistance by three. The
extraction does not: ``clknet_trunk`` runs 178 um on M6 and M7 at
0.096 um and its extracted resistance is 2,448 ohm, more than the
platform's minimum-width figure for that length (about 2,200 ohm). The
estimate with the rule's width is therefore optimistic, and without it
pessimistic, as the following table shows for the nets of r16's tree
(ps at SS, global route estimate of this run against r16's extraction).

======================== ============ ============== ==========
Net                      With width   Without width  r16 routed
======================== ============ ============== ==========
clknet_trunk             60.7         119.4          94.7
clknet_0_ring_clk_regs   68.5         110.2          107.5
clknet_0_clk_regs        120.9        131.1          111.5
clknet_3_0_0_clk_regs    99.9         104.9          99.6
Slowest sink             308.5        354.6          327.1
======================== ============ ============== ==========

The trunk and the ring tree's root are therefore slow because of their
length and load, not their layer. The next tree gives the trunk a repeater
halfway and the ring root's northern loads a driver of their own, judged
on the estimate without the width, which the extraction follows more
closely.
