======================================================
Run r04: the committed flow through detailed placement
======================================================

``make detail report check check-floorplan`` ran the committed stages at
commit 9a98acb (LANES 3, 8 threads): synthesis, floorplan, taps, grid, scan
with its enable tree, global placement, the resize stage (tie cells
separated, every port buffered, ``repair_design`` with a 17% slew margin,
macro pin drivers upsized for 90 ps, ``repair_timing``) and detailed
placement. Its report lines were these::

   worst slack max 50.6
   tns max 0.0
   macro inputs above 90 ps: 0 of 2366
   cells 79770, SLVT 10230 (12.8%)
   Design area 18079 um^2 61% utilization.

The worst path is the one of run r03, from the reset synchronizer's second
stage to ``pair_tvalid`` across the die, now 48 ps shorter of slack because
the resize stage buffers every port. The constraint and supply checks of
``flow/check.tcl`` passed in both modes on the detailed placement, and the
floorplan check passed.

The figures of the two runs are compared in the following table.

============================ =========== ===========
Figure                       r03         r04
============================ =========== ===========
worst setup slack at SS      +98 ps      +50.6 ps
total negative slack         0           0
macro inputs above 90 ps     not counted 0 of 2,366
SLVT share of cells          not counted 12.8%
design area                  17,953 um2  18,079 um2
============================ =========== ===========

Slack rests on placement parasitics, ideal clocks and the macros'
typical-only views, so it is an estimate. The SLVT cells come from
synthesis, which maps with LVT, RVT and SLVT; the plan reserves SLVT for
repair. A scratch synthesis with LVT and RVT only gave the same area and
+76 ps after the resize stage, so the change is open for the next run.
