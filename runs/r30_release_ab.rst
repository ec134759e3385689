=====================================================
Run r30: revisions A and B at the grade's commit
=====================================================

This run builds revisions A and B with ``make signoff`` from an empty
build folder in a fresh clone at commit d3698a5, the commit of the grade's
sign-off in run r29, on eight threads. It started at 00:54 on one day and
was stopped by the end of that session in A's detailed route. It was
taken on the next day by ``make signoff`` in the same build folder, which
rebuilt no stage whose inputs were unchanged and started again at the
detailed route.

Stage times
===========

The stage times are given in the following table. A local CI run shared
the machine during the resize stage. From the detailed route on, the
grade's build from an empty folder (run r31) ran beside it on eight more
threads, on a machine of 15 cores, and CI ran again during A's repair
stage, so the route and repair stages took longer than in run r26 (2,333
and 2,901 s).

=========== ========= ====================== =========
Stage       Time (s)  Stage                  Time (s)
=========== ========= ====================== =========
synth       85        route                  3,479
floorplan   16        eco                    4,604
taps        17        final, gds             62
pdn         16        views, spef            103
scan        34        Liberty models         274
place       51        hand-off SDC           329
resize      790       A's sign-off           1,743
detail      36        B's ECO, with lock     5,979
cts         176       B's setup and hold     263
postcts     146       B's views              695
grt         1,086     B's sign-off           about 1,680
=========== ========= ====================== =========

Revision A
==========

The DEF digest of every stage database from the floorplan to global
route (``scripts/stage_digest.tcl``) equals that of release 1.0.1's build
at commit 0e6ceeb (run r25), among them ``cts`` ``7a64aca6...``,
``postcts`` ``b62e18a1...`` and ``grt`` ``9227d5c0...``. The grade's
changes to the clock tree, post-tree, global route and repair stages are
keyed to its configuration, and revision A's databases to global route
are those of the release. The global route stage ended at +5.5 ps setup
and +5.1 ps hold, as in runs r25 and r28.

The detailed route ended with no marker. The repair stage swapped 50
drivers to a faster flavor for transition and none to a slower one for
hold after its reroute. The sign-off command's last line::

   SIGNOFF PASS mju: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` and ``frozen`` are not applicable in a clone outside the
project's working folder, where the locked files are not found, as in
run r26. ``--record`` wrote A's rows of ``runs/signoff.csv`` unchanged.
The project's own checks passed: the target script (insertion delay 329.8
ps at SS and 213.0 ps at FF, hold buffers 2.38%, SLVT 1.33%, utilization
53.99%), the scan shift simulation (16 of 16 chains, 13,130 flops) and
the four-state check (425 cycles).

Every figure that run r26 reports for A is the same in this run, among
them those in the following table.

=================================== ================ ================
Figure                              r26 (0e6ceeb)    r30 (d3698a5)
=================================== ================ ================
Setup at SS, ``func``               +20.5 ps         +20.5 ps
Hold at FF, TT, SS                  +5.8, +12.5,     +5.8, +12.5,
                                    +26.0 ps         +26.0 ps
Port registers against the mean     40.1 ps          40.1 ps
Clock pin slew at TT                43.0 ps          43.0 ps
Cell area                           11,824.4 um2     11,824.4 um2
Wire length                         607,133 um       607,133 um
Power at SS (estimate)              96.5 mW          96.5 mW
Static IR drop                      0.94%            0.94%
Clock skew at SS, FF (targets)      105.0, 68.3 ps   105.0, 68.3 ps
=================================== ================ ================

Revision B
==========

B's ECO started from A's final database beside A's sign-off command and
own checks, and made the same edits as in run r26::

   eco_b: 757 cells added, 54 resized, 1882 swapped, 2 moved (0.00% of 84855)
   eco_b: hold buffers 347.8 um2 (2.93% of cell area), SLVT 1650 of 84855 cells (1.94%)
   eco_b: 3509 nets rerouted
   eco_b_setup: 6 Vt swaps for hold
   eco_b_setup: hold         setup SS   21.0 ps, hold SS   22.3, TT    8.5, FF    3.3 ps

The ECO step's 5,979 s include about 14 minutes of waiting for the
router lock, which run r31's first detailed route held until the kernel
stopped it; the ECO script itself ran for about 5,140 s, against 2,850 s
for B's ECO in r26. Its detailed route ran iterations 0 to 3 in 19, 24,
14 and 8 minutes and peaked at 32.1 GB. A's sign-off command and own
checks ran beside the ECO's first 25 minutes; the rest of the difference
was not traced, since r26's log of that stage is not kept. The sign-off command's last line::

   SIGNOFF PASS mju_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

``--record`` wrote B's rows of ``runs/signoff.csv`` unchanged. The
figures that run r26 reports for B are the same, among them those in the
following table.

=================================== ================ ================
Figure                              r26 (0e6ceeb)    r30 (d3698a5)
=================================== ================ ================
Setup at SS, ``func``               +21.0 ps         +21.0 ps
Hold at FF, TT, SS                  +1.4, +8.7,      +1.4, +8.7,
                                    +22.3 ps         +22.3 ps
Worst transition at SS              86.6 ps          86.6 ps
Port registers against the mean     39.8 ps          39.8 ps
Clock pin slew at TT                42.2 ps          42.2 ps
Cell area                           11,904.7 um2     11,904.7 um2
Wire length                         609,636 um       609,636 um
Power at SS (estimate)              96.7 mW          96.7 mW
Static IR drop                      0.94%            0.94%
Instances moved                     2 of 85,817      2 of 85,817
=================================== ================ ================

B's own checks passed: the target script at B's limits (insertion delay
331.1 ps at SS and 213.5 ps at FF, hold buffers 2.92%, SLVT 1.99%,
utilization 53.99%, no signal net above 90 ps) and the scan shift
simulation on B's netlist (16 of 16 chains). ``make signoff`` ended::

   revision B: every check passed
   make signoff: every check passed

after 17,818 s of wall time in the second session (296 min 58 s), most
of it in the route and repair stages beside run r31.

The release bars were then run on this build in the same clone, the two
side by side and with local CI beside them::

   signoff run signoff/mju.toml --release --out build/release/mju
   SIGNOFF PASS mju: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mju_b.toml --release --out build/release/mju_b
   SIGNOFF PASS mju_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

These are the lines of release 1.0.1's runs in r26.

Verdict
=======

Revisions A and B sign off at commit d3698a5, which holds the grade, with
the figures of release 1.0.1. The grade's changes to shared stages are
keyed to its configuration and leave A and B as released.
