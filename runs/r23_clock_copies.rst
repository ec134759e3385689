================================================
Run r23: root copies and leaf taps for B's slews
================================================

Revision B keeps revision A's clock tree and allows 90 ps at every pin.
On run r21's routed database, B's sign-off found 14 clock buffer inputs
above 90 ps at SS. They sit on four nets. This run read where each one
loses its time and tried tree changes at the global route stage, each from
r18's detailed placement with the clock tree, post-tree repair and global
route stages, in scratch folders with four threads. None of these trees was
routed.

Diagnosis
=========

The four nets on r21's routed database, with the extracted parasitics at SS,
are given in the following table.

================================ ============ ====================================
Net                              Worst input  Cause
================================ ============ ====================================
``clknet_trunk``                 98.1 ps      175 um of M6 and M7 from the pin's
                                              driver, 2,595 ohm and 23.2 fF
``clknet_5_1__leaf_clk_regs``    102.3 ps     leaves 60 to 66 um from their
                                              branch buffer
``clknet_0_clk_regs``            96.9 ps      one root, 9 loads, 317 um of wire
``clknet_0_ring_clk_regs``       99.2 ps      one root, 16 BUFx24 loads
================================ ============ ====================================

The slowest sinks of r21 (328.0 ps) hang on ``clknet_5_1__leaf_clk_regs``.
Their clock goes west from the root and back east to registers that sit
20 um from the root, so the leaf stage alone takes 70 ps::

   clkbuf_0_clk_regs       (97.4, 78.8 um)   120.6 ps
   clkbuf_3_0_0_clk_regs   (57.7, 64.5 um)   186.7 ps
   clkbuf_5_1__f_clk_regs  (43.0, 44.0 um)   254.1 ps
   clkbuf_leaf_282_clk_regs (97.5, 55.1 um)  324.9 ps
   u_cursor.g_side[0].head[325]$_DFFE_PP_/CLK  328.0 ps

The builder's branch buffers serve fixed regions, and the cursor's leaves
were left on a region's far side. The trunk is a plain RC line whose far
end is set by its length, and a repeater costs every sink a stage (run
r20, about 33 ps at the roots).

Changes
=======

The tree stage makes four changes:

* The ``clk`` and ``ring_clk`` drivers sit in the channel west of the left
  staging macros, 14 um north of their top edge, instead of at the pins.
  The trunk loses the macro row's height, which the port's own wire takes.
* A root with eight or more loads gets a copy beside it on the same trunk,
  and the two take the loads on either side of the median. This splits the
  register root and the ring root after the builder, and the gate root once
  the clock gates are tapped. The copy adds no stage.
* Each leaf buffer of the free tree moves to a nearer branch net where its
  arrival, plus 0.5 ps per um, is at least 10 ps lower, with at most 12
  leaves on a branch.
* Clock gates are no longer tapped from the register roots, and the ring's
  builder root buffer is taken out like the core's.

Trials
======

The trials are given in the following table. Figures are the global route
estimate at SS without the width credit, which on r18's tree read 10 to 20%
above the routed inputs and 22 ps above the routed sinks.

====== ============================================== ================= ============
Trial  Change                                         Slowest inputs    Sinks, max
                                                      (ps)              mean (ps)
====== ============================================== ================= ============
r18    as runs r18 and r21                            trunk 119.4,      349.9,
                                                      5_1 leaf 115.3,   301.3
                                                      root 107.4,
                                                      ring root 100.9
T1     driver 38 um north, root copies grouped by     root copy 94.6,   352.8,
       place, leaf taps (16 a branch)                 ring root 94.1,   296.1
                                                      trunk 89.6
T2     T1, copies by the median, gates kept off the   gate root 134.7   368.9,
       register roots                                                   299.9
T3     T2, gate root copied after the taps            trunk 100.3,      346.6,
                                                      5_4 leaf 88.4     294.3
T4     T3, normalizer gates drive their first level   gate outputs      362.4,
                                                      141.8, 127.9      299.8
T5     T3, driver 50 um north, 12 leaves a branch     trunk 89.4,       352.0,
                                                      5_4 leaf 88.5     298.8
T7     T5, leaves only to nearer branches, ring root  ring trunk 102.2, 352.3,
       buffer taken out (flow code)                   trunk 90.0        299.2
T8     T7, ring driver north as well (flow code)      trunk 89.6,       348.0,
                                                      normalizer root   294.3
                                                      86.9
====== ============================================== ================= ============

T2 hung all eight gates on the gate root, 40 to 98 um away. T4 saved the
normalizers a stage but left a 100 um gated net on an ICG. In T5, one leaf
moved to a branch 71.6 um away and slowed it, hence the rule that a leaf
only moves nearer. In T7, the ring's root and its copy joined the ring's
145 um trunk, which then read 102.2 ps.

T8 is the tree stage as committed. No clock input reads above 90 ps on the
estimate, the trunk is 89.6 ps against r18's 119.4 ps, and the sinks read
348.0 ps at most and 294.3 ps on average, against r18's 349.9 and 301.3 ps.
On r18's ratios that is about 73 ps for the trunk and about 326 ps for the
slowest sink once routed. The right normalizer's root net (86.9 ps) is as
in r18 (86.1 ps), which routed under 90 ps in r21. The global route stage
itself reported no overflow, setup +5.5 ps and hold +5.1 ps (r18: +6.4 ps
and +5.0 ps)::

   Total          3676848       1033501           28.11%             0 /  0 /  0
   worst slack max 5.5
   worst slack min 5.1

A detailed route of T8 was started beside run r22's sign-off of revision
B, and the kernel stopped it for lack of memory after 11 minutes, at 70%
of its first pass (the router held 25 GB). It was not started again.

What was not run: detailed routing, extraction and sign-off of any of these
trees. The figures above predict the routed tree only through r18's
estimate-to-routed ratios.
