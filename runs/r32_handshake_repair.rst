=====================================================================
Run r32: revision A from the repaired reset handshakes
=====================================================================

Commit 4998400 is the first change of the RTL after the freeze. It repairs
the configuration and snapshot handshakes between ``clk`` and ``ring_clk``
in ``mju_config_cdc``, ``mju_ring_node`` and ``mju_counters``, with a third
reset synchronizer in ``mju`` that brings ``ring_rst_n`` into the core
domain. The reason is the directed cases of the testbench added at commit
66c09b0, each of which fails on the RTL of release 1.0.1 (commit 62d98f9)
and passes on the repaired RTL. This run built revisions A and B from the
repaired RTL with ``make signoff`` from an empty build folder, in a fresh
clone at 4998400, on eight threads, starting at 14:37.

Cause and fix
=============

The released handshakes failed in five ways around a reset:

* The reload after a core reset used the commit's request level, so it
  set STATUS[0] and a COMMIT written meanwhile was ignored.
* A core reset dropped the acknowledgement and raised the reload request
  at once, for a few nanoseconds, which the ring side could take for a new
  request, while the core loaded on the request level left from before
  its reset. STATUS[0] then stayed set until rows ended a join.
* The ring side kept its power-up values until its own reset acted, and a
  core out of reset earlier loaded them, so the row ports could open on a
  set never committed.
* A settle counter kept the ring side busy for three ring cycles after a
  ring reset, so frames in ring cycle r+2 read STATUS 3 and a zero
  snapshot, and a COMMIT or SNAPSHOT there was not taken.
* A COMMIT or SNAPSHOT acted from its write strobe even when its frame was
  then lost to a ring reset, so the ring master's retry acted a second
  time.

The repaired RTL takes a commit into a committed set of its own and
offers a copy of it to the core, for a commit and for the reload alike,
so the reload never shows as a pending commit. A core reset changes no
level that the ring side samples. The core takes nothing from the ring
side while ``ring_rst_n`` is low and for 63 core cycles after it rises.
COMMIT and SNAPSHOT act in the cycle in which the frame's data word
leaves the node, and not once the port has closed. The snapshot has no
reset and is cleared after a core reset through a handshake of its own,
while the ring side blocks the counter reads. The synthesized netlist has
72,784 cells, 249 more than release 1.0.1's 72,535, most of them in the
committed set's 130 registers.

The new cases and their first failing message on the earlier RTL are
given in the following table. Each passes on 4998400, from zero, all-ones
and random starts (Verilator seeds 1 to 25), and the sign-off command's
bench, coverage, mutant and gate simulation checks pass with them.

==================== ======================================================= ===================
Case (run)           First failing message on 62d98f9                        On 4998400
==================== ======================================================= ===================
COMMIT in a          "STATUS reads 0001 during the core reset, before the    pass
500-cycle core reset COMMIT", then the joins ran on the old set
(core_reset)
COMMIT after resets  "STATUS reads 0001 19.8 cycles after cycle r+2,         pass, join 1 on the
of 2 to 6 cycles     before the COMMIT", ports opened 25 cycles after r+2,   old set 9 times and
(core_reset)         wrong pairs                                             on the new set 7
Second reset after   "left_tready rose 4 cycles after cycle r+2", then       pass
the ports open       "STATUS[0] never cleared"
(core_reset)
Reset 9 to 13 cycles "STATUS reads 0001 60.8 core cycles after cycle         pass
after a commit loads r+2", then "STATUS[0] never cleared"
(core_reset)
Snapshot in the same "STATUS reads 0001" after the reset, with a SNAPSHOT    pass
shapes (ring)        pending or just taken
Power-up, both       ports open before a COMMIT with enable 1, from 17 of    pass
orders (four runs)   100 random starts (core_reset), while zero and
                     all-ones starts pass
Frames in ring       "register 003 ... forwarded as 0003, expected 0000",    pass
cycle r+2            counters read 0, COMMIT and SNAPSHOT there ignored
(ring_reset)
Lost SNAPSHOT with   "COUNTER_2 reads 0 after the retry, expected 2500",     pass
clear, lost COMMIT   rows accepted after a lost COMMIT
(ring_reset)
==================== ======================================================= ===================

The crossings check passed on the placed database before the run, with
the new levels listed (commit pending, the clear request and its return),
and the qualified crossings' reasons restated for the repaired RTL.

Stage times
===========

The stage times are given in the following table. Local CI ran beside
the detailed route for 21 minutes.

=========== ========= ====================== =========
Stage       Time (s)  Stage                  Time (s)
=========== ========= ====================== =========
synth       92        route                  3,768
floorplan   23        eco                    4,705
taps        18        final, gds, views      68
pdn         25        spef                   55
scan        43        Liberty models         228
place       56        hand-off SDC           301
resize      616       A's sign-off           1,690
detail      37
cts         168
postcts     189
grt         994
=========== ========= ====================== =========

The global route stage ended at +7.7 ps setup and +5.1 ps hold with no
overflow (release 1.0.1: +5.5 and +5.1 ps). The detailed route ended with
no marker. The repair stage read +34.5 ps setup and -12.7 ps hold on the
routed database, moved 224 of its 591 hold buffers to their loads,
rerouted 4,585 nets, and swapped 50 drivers to a faster flavor after the
reroute, ending at +6.2 ps setup and +2.9 ps hold in the flow's view.

Revision A
==========

The sign-off command's last line::

   SIGNOFF FAIL mju (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   goals die_area_um2 fail 31484 (at most 31330)

The floorplan sized the core from the netlist's cells and macros at 54%
utilization. The repaired netlist's 9,436.2 um2 of cells gave a core of
198.126 x 151.2 um and a die of 202.446 x 155.52 um, over the outline that
the locked limits fixed at RTL freeze (201.42 x 155.52 um). The project's
own floorplan check held A only to 54% utilization, which this core met.
Commit 363e144 makes the floorplan keep the frozen outline for every
configuration (54.28% utilization for the repaired netlist) and holds the
die to it in the floorplan check, which fails on this run's floorplan.

Every other check passed. The main figures are given in the following
table, beside release 1.0.1's.

=================================== ================ ================
Figure                              r26 (0e6ceeb)    r32 (4998400)
=================================== ================ ================
Setup at SS, ``func``               +20.5 ps         +5.5 ps
Hold at FF, TT, SS                  +5.8, +12.5,     +4.8, +15.1,
                                    +26.0 ps         +25.7 ps
Worst transition at SS              106.4 ps         115.7 ps
Port registers against the mean     40.1 ps          37.1 ps
Clock pin slew at TT                43.0 ps          36.7 ps
Cells at synthesis, placed          72,535, 85,060   72,784, 85,101
Cell area                           11,824.4 um2     11,888.3 um2
Die area                            31,325 um2       31,484 um2
Wire length                         607,133 um       597,038 um
Power at SS (estimate)              96.5 mW          96.6 mW
Static IR drop                      0.94%            0.95%
Insertion delay at SS, FF           329.8, 213.0 ps  322.3, 205.6 ps
Hold buffers, SLVT share            2.38%, 1.33%     2.46%, 1.05%
=================================== ================ ================

The worst setup path is now a port path, from ``pair_tready`` to
``u_pair_fifo.pop_count[9]`` (+5.5 ps at SS), whose budget counts from the
mean clock arrival, and no longer the cursor loop. The worst hold path at
FF is a right staging macro's write address (+4.8 ps). The project's own
checks passed: the target script (insertion delay, hold buffers, SLVT and
utilization met, 854 signal nets between 90 and 120 ps for revision B),
the scan shift simulation (16 of 16 chains, 13,285 flops) and the
four-state check (425 cycles). ``--record`` wrote A's rows into the clone's
``runs/signoff.csv``, which is not carried over, since it holds the
figures of the signed-off release.

The layout picture of this run's final database is ``layout_r32.png``.

What follows
============

Revision B's ECO started beside A's sign-off command at 17:49 on this
run's database, whose die it keeps, so its sign-off cannot pass the same
goal. Its edits on the repaired netlist were of the size of release
1.0.1's (757 cells added, 2 moved in run r26)::

   eco_b: 775 cells added, 74 resized, 1830 swapped, 5 moved (0.01% of 84914)
   eco_b: hold buffers 364.5 um2 (3.06% of cell area), SLVT 1458 of 84914 cells (1.72%)
   eco_b: 3725 nets rerouted

By placement estimate the work list fell from 1,951 slow nets and 2 hold
endpoints to 2 slow nets, with hold at +8.0 ps at FF and setup at +27.3 ps.
The ECO was still in its detailed route when this record was written, so
B has no verdict. Run r33 builds A and B from commit 363e144 with the
frozen outline. It had passed the clock tree stages and started global
route when this record was written, and the end of the session stops it
there. No
ECO script or metal patch of the released layout exists outside the
flow's own stages, so none is kept for release 1.0.1's commit.
