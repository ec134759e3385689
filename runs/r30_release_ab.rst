=====================================================
Run r30: revisions A and B at the grade's commit
=====================================================

This run builds revisions A and B with ``make signoff`` from an empty
build folder in a fresh clone at commit d3698a5, the commit of the grade's
sign-off in run r29, on eight threads. It started at 00:54 and was still
running when this record was written, in A's detailed route, so it has
no verdict yet.

Stages to global route
======================

The stage times to global route are given in the following table. A
local CI run shared the machine during the resize stage.

=========== ========= =========== =========
Stage       Time (s)  Stage       Time (s)
=========== ========= =========== =========
synth       85        resize      790
floorplan   16        detail      36
taps        17        cts         176
pdn         16        postcts     146
scan        34        grt         1,086
place       51
=========== ========= =========== =========

The DEF digest of every stage database from the floorplan to global
route (``scripts/stage_digest.tcl``) equals that of release 1.0.1's build
at commit 0e6ceeb (run r25), among them ``cts`` ``7a64aca6...``,
``postcts`` ``b62e18a1...`` and ``grt`` ``9227d5c0...``. The grade's
changes to the clock tree, post-tree, global route and repair stages are
keyed to its configuration, and revision A's databases to global route
are those of the release. The global route stage ended at +5.5 ps setup
and +5.1 ps hold, as in runs r25 and r28.

What follows
============

The route, the repair stage, A's sign-off and B's ECO and sign-off are
still to run. The stages saved in the run's build folder can be taken on
by ``make signoff`` in the same folder, which rebuilds no stage whose
inputs are unchanged.
