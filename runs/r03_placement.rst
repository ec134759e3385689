==========================================
Run r03: placement and the scan enable net
==========================================

The LANES 3 netlist of run r01 went through the project's stages
(``flow/floorplan.tcl``, ``taps.tcl``, ``pdn.tcl``, ``scan.tcl``), a plain
global placement at a target density of 0.60, ``repair_design`` with a 15%
slew margin, detailed placement and ``repair_timing``, at 8 threads, with
both corners loaded (SS for setup, FF for hold) and the functional SDC.

Cause
=====

The first attempts stalled in ``repair_design``. Timing-driven global
placement, whose virtual repair runs the same code, spent over 20 minutes,
and a plain ``repair_design`` stopped at about 57,000 of 74,751 nets. A
stack sample of the running process showed the time in the Steiner tree of
one net, rebuilt after every buffer that the repair added to it::

   #1 pdr::primDijkstra(...)
   #4 est::EstimateParasitics::makeSteinerTree(sta::Pin const*)
   #6 est::EstimateParasitics::updateParasitics()
   #7 rsz::RepairDesign::repairNet(...)

The net was ``scan_en``, which the scan stage had connected to all 13,130
scan enable pins. With those pins disconnected in a scratch copy, the same
repair passed the stall point at once.

Fix
===

The scan stage now builds the scan enable tree itself, from the chain order
that it has already computed: one BUFx8 for each chain, driven by the port,
and one BUFx4 for each group of 32 consecutive flops of the chain. Every
net of the tree then has at most 32 loads, and the repair buffers it in
seconds. The tree follows the chains, which are sliced along a Hilbert
curve, so each group is a compact cluster.

Results
=======

The figures before and after the fix are compared in the following table.
Slack is at SS with 5% derates and 35 ps of setup uncertainty, with ideal
clocks and placement parasitics.

====================== ======================= =========================
Figure                 Before (gpl, no repair) After repair
====================== ======================= =========================
repair_design run time stalled (killed)         584 s
worst setup slack      -228 ps                 +98 ps
total negative slack   -563 ps                 0 ps
buffers added          none                    4,861 in 2,777 nets
cells resized          none                    3,240
design area            11,435 um2 (cells)      17,953 um2, 60% of core
====================== ======================= =========================

The worst paths after repair are these. ``pair_tvalid`` leads, at +98 ps,
on the path from the reset synchronizer's second stage through the port
gate, which crosses the die from the south-west corner to the east edge.
The cursor loop follows at +185 ps (head register, 128-bit equality
compare, head select, tail register)::

   Startpoint: u_core_reset_sync.stage[2]$_DFF_P_
   Endpoint: pair_tvalid (output port clocked by clk)
     453   data arrival time
     551   data required time
      98   slack (MET)

   Startpoint: u_cursor.g_side[1].head[350]$_DFFE_PP_
   Endpoint: u_cursor.right_head_tail[130]$_DFFE_PP_
     933   data arrival time
    1118   data required time
     185   slack (MET)

Hold at FF before the clock tree is -12 ps, which the tree and the hold
repair after it must cover. The write mask pins of the staging macros,
tied high in the wrapper, showed a transition of 9.7 ns in this run because
one tie cell drove all 896 of them. The resize stage of the flow separates
the tie cells (``repair_tie_fanout``), and this run did not have it.

Not done: the clock tree, routing, and the sign-off timing checks. These
figures rest on placement parasitics and on the macros' typical-only views,
so they are estimates.

Checks seen to fail
===================

``make ci-flow`` on this flow (synthesis to global placement, the
constraint and supply checks of ``flow/check.tcl`` in both modes, the
floorplan check and ``signoff run --early``) passed in 6 minutes at 8
threads. The floorplan check ``scripts/check_floorplan.py`` was then run on
a scratch copy of the placed database with one staging macro turned to MX
and the ``pair_tvalid`` pin moved to the south edge, and it failed with
these lines::

   FAILED: u_left_staging.g_word\[0\].u_ram.u_macro is in orientation MX
   FAILED: u_left_staging.g_word\[0\].u_ram.u_macro is not flush with a core edge
   FAILED: u_left_staging.g_word\[0\].u_ram.u_macro is not on the south edge
   FAILED: pin pair_tvalid is on the south edge, not the east
