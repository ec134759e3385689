==========================================
Run r25: repeatability of two clean builds
==========================================

A clean rebuild of release 1.0 on another machine of the same kind, which
ran about half as fast as run r24's, gave the same synthesis (72,535 cells)
but final figures that differ from r24's, so the flow did not repeat
exactly. This run looked for the first stage whose database differs
between two clean builds of one commit on one machine, at eight threads.

Method
======

Two clones of commit e44724c were built side by side from empty build
folders with ``make grt``, one of them confined to eight of the fifteen
cores (``taskset -c 7-14``), so that the two ran at different speeds and
with different memory layouts. ``scripts/stage_digest.tcl`` writes the DEF
of each saved stage database and hashes it. The DEF holds cells, places,
orientations, nets and wires, and no date.

Finding
=======

Every stage from the floorplan to the clock tree gave the same hash in both
builds. The post-tree repair stage was the first to differ. Its logs agree
line by line up to the mirroring step::

   twin 1:  [INFO DPL-0020] Mirrored 28485 instances
   twin 2:  [INFO DPL-0020] Mirrored 28486 instances

The two DEFs differ in one line, the orientation of one scan flop::

   u_cursor.g_side\[0\].landing\[303\]$_DFF_P_ ... ( 123552 4320 ) N ;
   u_cursor.g_side\[0\].landing\[303\]$_DFF_P_ ... ( 123552 4320 ) FN ;

The stages that follow start from different databases, so every later
figure may move, as r24's and the rebuild's did.

To find the cause, the stage's repairs and legalization were run once more
on twin 1's clock tree database and the database was written just before
``optimize_mirroring``. The mirroring was then run on that database in
four fresh sessions, each of which gave 28,485 mirrored cells and the same
DEF hash, while the session that had made the repairs mirrored 28,486.
``optimize_mirroring`` visits cells in an order that follows where the nets
lie in memory. After the repairs in the same session that order depends on
the session's history of allocations, which thread timing and the address
layout change. After a fresh read of the database it repeats.

The detail placement stage also mirrors, and it repeated, because it
mirrors right after a fresh read of its input database and one
legalization.

Fix
===

The post-tree repair stage writes its repaired and legalized database and
runs the mirroring in a fresh session (``flow/mirror.tcl``), which writes
the stage's database. The stage's intent is unchanged.

After the fix, a clean build of commit 0e6ceeb (twin 1 again) and the
release build of run r26 at the same commit gave the same hashes at every
stage from the floorplan to the post-tree repair. Their post-tree database
also equals twin 1's before the fix, since a fresh session mirrors the
same 28,485 cells that twin 1 did.

Stages after global route were not compared by digest on two builds in
this run. The detailed route and the repair stage each hold the router
lock for about an hour, and a second build would have held up the release
run. Their results are compared below by their figures only.

Spread between builds
=====================

Run r26, built on this machine at commit 0e6ceeb with the fix, gave every
figure that the rebuild on the other machine reported for revision A,
given in the following table beside r24's.

===================================== ================== ================== ==================
Figure                                r24                Rebuild            r26
===================================== ================== ================== ==================
Setup at SS                           +20.8 ps           +20.5 ps           +20.5 ps
Hold at FF, TT, SS                    +5.8, +12.5,       +5.8, +12.5,       +5.8, +12.5,
                                      +25.1 ps           +26.0 ps           +26.0 ps
Insertion at SS, FF                   330.2, 212.1 ps    329.8, 213.0 ps    329.8, 213.0 ps
Clock skew at SS                      107.0 ps           105.0 ps           105.0 ps
Worst signal transition               100.6 ps           106.4 ps           106.4 ps
Signal nets from 90 to 120 ps         882                905                905
Repair stage swaps, faster and slower 62, 1              50, 0              50, 0
Cell area                             11,817.9 um2       11,824.4 um2       11,824.4 um2
Wire length                           604,657 um         607,133 um         607,133 um
===================================== ================== ================== ==================

The two machines therefore built the same revision A, and r24 is the build
that differs. Its post-tree stage mirrored in the session that had made
the repairs, as the rebuild's did, and the figures agree with it having
taken the other outcome of that step, as twin 2 did here. With the
mirroring in a fresh session, the step gave the same 28,485 cells in every
session tried, and the stages up to global route repeated exactly.

Revision B's working limits now also cover the spread seen between r24 and
the rebuild: its ECO and its routed Vt swaps aim at 84 ps instead of
87 ps, 6 ps below the limit where the worst transition moved by 5.8 ps,
and its routed hold step raises every endpoint below 6 ps at TT or FF
instead of 3 ps, where hold moved by at most 0.9 ps and clock skew by
2.0 ps. Run r26 gives B's figures with these limits.
