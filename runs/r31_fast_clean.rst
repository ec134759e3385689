=====================================================
Run r31: the 1 GHz grade from an empty build folder
=====================================================

This run builds the 1 GHz grade with ``make signoff-fast`` from an empty
build folder in a fresh clone at commit d3698a5, on eight threads, beside
run r30 (revisions A and B at the same commit). It is the grade's first
build from an empty folder: run r29 signed the grade off with the stages
before the clock tree taken from run r28.

Stages to global route
======================

The stage times to global route are given in the following table. Run
r30's detailed route and repair stage ran beside it on eight threads, on
a machine of 15 cores, so these times are longer than r29's (cts 202 s,
postcts 266 s, grt 3,589 s).

=========== ========= =========== =========
Stage       Time (s)  Stage       Time (s)
=========== ========= =========== =========
synth       78        resize      1,035
floorplan   15        detail      35
taps        13        cts         248
pdn         13        postcts     342
scan        62        grt         3,884
place       64
=========== ========= =========== =========

The DEF digest of every stage database from the floorplan to global
route (``scripts/stage_digest.tcl``) equals that of the database that run
r29 signed off from (stages to detailed placement from run r28, the rest
from r29 at commit c294ca8), among them ``detail`` ``75e65c21...``,
``cts`` ``413b959c...``, ``postcts`` ``47423325...`` and ``grt``
``5190b069...``. Commit d3698a5 differs from c294ca8 in the pending list,
the specification and the layout picture only. The global route stage
ended at +6.1 ps setup and +5.0 ps hold, as in r29.

The detailed route
==================

The first detailed route was stopped by the kernel for memory after 18
minutes, at 28.3 GB, while revision A's sign-off command ran beside it
(``Out of memory: Killed process ... (openroad.bin) ... anon-rss:29230088kB``).
A's sign-off had a timer session of 7.8 GB, two of 1.6 GB and eight DRC
processes of about 0.27 GB each at that moment. ``make signoff-fast`` ended
with ``make: *** [Makefile:208: signoff-fast] Error 2``. A detailed route
and a sign-off run do not fit beside each other in 47 GB, as in run r26,
where B's ECO was stopped the same way. The grade's make was held back until run r30 had ended, so that nothing
else would run beside its route. By then too little of the session was
left for the route, the repair stage and the sign-off (about 2 h 40 min
in run r29), so the run was not taken on in this session.

State and what follows
======================

The run has no verdict. Its build folder holds every stage database to
global route, equal by digest to r29's, and ``make signoff-fast`` in the
same folder takes it on from the detailed route, with nothing else
beside the route and the repair stage. Since every stage to global route
repeats r29 exactly at eight threads, the route and repair stages are
expected to repeat r29's too; that is still to be shown by the run.
