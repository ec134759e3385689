===================================================
Run r28: the 1 GHz grade from an empty build folder
===================================================

This run builds the 1 GHz grade with ``make CONFIG=mju_fast`` from an
empty build folder on eight threads, on a new machine of the same kind.
The stages up to global route ran at commit 664705a, whose clock tree
stage leaves the cursor branch's registers out of the tap target (trial
G3, the next trial named in run r27). ``make signoff-fast`` then took it
on from the saved global route database at commit c80c00b, which keys the
repair stage for the grade (below) and changes no earlier stage.

Stage times
===========

The stage times are given in the following table.

=========== ========= =========== =========
Stage       Time (s)  Stage       Time (s)
=========== ========= =========== =========
synth       95        detail      37
floorplan   19        cts         180
taps        12        postcts     327
pdn         15        grt         3,888
scan        34        route       4,978
place       50        eco         6,501
resize      991       sign-off    1,714
=========== ========= =========== =========

The first global route of the grt stage took 31 min 16 s. It ran 218
extra iterations against overflow in five rounds, and between rounds took
the non-default rule off one clock net each (``clknet_0_clk_cursor``,
``clknet_0_clk_copy``, a normalizer lane's gate net and one leaf net of
the branch), before it ended with no overflow (``GRT-0273``). Revision A's grt stage took 508 s in run r26. The route
ran beside the first stages of another build, so its time is not
comparable with r26's 2,333 s.

Clock tree (trial G3)
=====================

The tap step now finds the free registers' mean arrival without the
branch (256.4 ps at SS on the placement estimate, 2,586 registers). The
branch is 146.7 ps deep, so its root's target was 109.6 ps, and the
earliest net that a gate or the branch may take, ``clknet_0_clk``, the
clock gates' root, arrives at 132.8 ps. The branch's root went there, as
did every gate. The arrivals by branch at SS on the global route estimate
of the final grt database (``scripts/clock_report.tcl``) are given in the
following table.

===================================== ====== ======= ======= =======
Branch                                Sinks  SS min  SS mean SS max
===================================== ====== ======= ======= =======
cursor branch                         4,373  261.1   274.7   290.3
free registers                        2,586  224.1   246.6   282.6
macro clock pins                      34     179.1   232.8   247.4
``u_counters.u_counter_gate``         228    239.5   243.7   248.3
``u_counters.u_snapshot_gate``        228    236.9   241.3   243.5
``u_emitter.u_clock_gate``            428    259.3   263.5   268.6
``u_left_normalizer.u_clock_gate``    1,964  276.1   285.6   311.7
``u_left_staging.u_clock_gate``       422    255.6   262.7   272.0
``u_right_normalizer.u_clock_gate``   1,964  289.7   298.4   311.4
``u_right_staging.u_clock_gate``      422    264.5   273.5   286.0
``u_run_buffer.u_clock_gate``         191    282.4   288.6   293.4
all sinks                             12,840 179.1           311.7
===================================== ====== ======= ======= =======

The cursor's and the tie resolver's registers lie within 29.3 ps of each
other, against 53.6 ps in G2 and 77.1 ps on revision A's tree (run r27).
The branch arrives 28.1 ps after the free registers' mean, since it cannot
be tapped earlier than the gate root, and the two normalizer branches,
whose gates meet the same bound, arrive later still, as in revision A.

The figures of the three trials at the end of the post-tree repair and of
the global route stage, each on that stage's own estimate at SS, are
given in the following table.

=============================== ========== ========== ==========
Figure                          G0         G2         G3
=============================== ========== ========== ==========
Setup after post-tree repair    +12.7 ps   -21.4 ps   +12.6 ps
Hold after post-tree repair     -3.2 ps    -7.7 ps    +0.2 ps
Setup at the end of grt         +5.7 ps    -40.5 ps   +5.0 ps
Hold at the end of grt          +4.8 ps    +4.3 ps    +5.0 ps
Cursor spread at the end of grt 77.1 ps    53.6 ps    29.3 ps
Cell area at the end of grt     19,324 um2 19,282 um2 19,352 um2
=============================== ========== ========== ==========

``scripts/paths_report.tcl`` on the grt database, which reads the
functional SDC with its case analysis, gives the worst 50 setup endpoints
at SS as three groups: the core reset synchronizer to ``left_tready``
(+3.3 ps, 2 endpoints), cursor to cursor (+6.3 ps, 36 endpoints) and
``pair_tready`` to the pair FIFO's registers (+8.6 ps, 12 endpoints). The
pair FIFO's paths, G2's worst at -40.3 ps, are back with the others.

Repair stage for the grade
==========================

Revision A's repair stage, written for 1,176 ps and a 120 ps limit,
repairs no setup after routing and swaps flavors for transition above
100 ps. Commit c80c00b keys three steps to the grade and leaves revision
A's unchanged: a setup repair at SS on the extracted wires to a 5 ps
margin before the hold repair, flavor swaps above 84 ps, and the routed
hold step for every endpoint below 6 ps, which are revision B's working
limits (run r25).

On the routed database with extracted parasitics, the stage read
+1.9 ps setup and -29.6 ps hold in the flow's own view, where the scan
enable is left free so that shift paths take hold repair. It resized 137
cells and added 495 buffers for transition, one swap for setup and 1,784
hold buffers, and then rerouted 10,365 nets around the new and moved
cells, which started the router at 32,893 markers.

The stage waited 24 minutes for the router lock (below) and took 6,501 s
with the wait. Its detailed route started at 32,893 markers and ended with
none after 60 minutes. After the reroute it swapped 226 drivers to a
faster flavor for transition and none to a slower one for hold, and ended
at -24.0 ps setup and +6.5 ps hold in the flow's view, with 20 pins above
90 ps at SS: four clock buffer inputs on the register root's net
(``clkbuf_3_1_0_clk_regs/A`` 117.9 ps, ``clkbuf_3_0_0_clk_regs/A``
117.8 ps, ``clkbuf_3_2_0_clk_regs/A`` 102.8 ps, ``clkbuf_3_3_0_clk_regs/A``
95.4 ps) and 16 signal pins up to 104.3 ps, most of them hold buffers'
inputs. The stage does not touch clock nets, and its flavor swaps stop at
SLVT.

Sign-off
========

``signoff run signoff/mju_fast.toml --record`` on the final database gave
the following failed checks; every other check that applies passed
(lock, size, structure, bench, placement, design, coverage, crossings,
grid, equiv, mutants, macros, gatesim, lvs, parasitics, corners, drc,
rtl, routing, clocks, constrained, sdc, goals)::

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 20 pins over; worst clkbuf_3_1_0_clk_regs/A 0.1179 ns (at most 0.09)
         fail slew/func/TT: 4 pins over; ... FF: 4 pins over (the same clock inputs)
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.023921 ns (at least 0), pair_tready to
         u_pair_fifo.read_reserved[2]$_SDFF_PP0_/D; 104 of 27623 endpoints miss, by 0.9515 ns in all
   FAIL  power        3 of 4 items passed
         fail period/clk: the workload test=workload runs clk at 1.176 ns, and the mode
         func signs it off at 1 ns; pass the bench that period in power.workload
   ERROR ir           0 of 1 items passed (no power, as above)

The verdict line was ``SIGNOFF FAIL mju_fast (not signed off): 24 passed;
failed: power, ir, slack, electrical``, after 1,714 s. Hold passed at
every corner: +6.6 ps at FF, +13.7 ps at TT and +28.7 ps at SS. Setup in
``func`` read +81.4 ps at TT and +137.2 ps at FF. The port registers lie
within 44.7 ps of the mean arrival, cell area is 12,627.6 um2 (revision A
11,824.4 um2 in r26) and 92,972 cells are placed. The three misses have
separate causes:

- Setup: the worst path is again ``pair_tready`` into the pair FIFO's
  registers, whose budget counts from the mean arrival of all registers.
  The cursor branch and the two normalizer branches arrive 28 to 52 ps
  after the free registers at global route, so the mean lies later than
  the free tree that holds the pair FIFO. The same hand-off SDC read in a
  fresh ``sta`` gives -23.9 ps. With the register clock pins' own arrivals
  instead (``scripts/paths_report.tcl``, which reads the constraints as
  the flow does), the worst setup of ``clk`` is +9.6 ps on the cursor loop
  and +15.6 ps on ``pair_tready``. On extracted wires the cursor's
  registers lie within 49.1 ps of each other (29.3 ps on the global route
  estimate).
- Transition: the register root's net, ``clknet_0_clk_regs``, read
  100.1 ps on the tree stage's own estimate and kept its BUFx24, the
  largest buffer, so its four loads routed at 95 to 118 ps. On revision A's
  tree no pin reads above 86.6 ps at B's limit (run r26); why the grade's
  register root is slower has not been traced. The 16 signal pins are
  mostly the repair stage's hold buffers on long wires.
- Power and IR drop: the grade's sign-off configuration did not pass the
  testbench its 1 ns period. The testbench takes ``+period_ns``, and the
  configuration now passes ``test=workload +period_ns=1.0``. ``signoff run
  signoff/mju_fast.toml --only power,ir`` on the same final database then
  passed both: 113.0 mW at SS in ``func`` (an estimate, as for A) and
  1.10% (6.94 mV) of static IR drop.

Own checks
==========

``make signoff-fast`` then ran the project's own checks on the final
database. The target script (``scripts/targets.tcl``) passed: insertion
delay 336.2 ps at SS and 223.6 ps at FF (at most 350 ps), hold buffers
4.00% of cell area (at most 10%), SLVT 2.37% of cells (at most 25%). The
spread of the ``clk`` sinks is 138.7 ps at SS and 98.2 ps at FF, against
105.0 and 68.3 ps for revision A in r26. Every macro was judged, and six
of the left staging macros are clocked after their input registers, by
35.1 to 41.1 ps at SS and 29.4 to 34.6 ps at FF, where revision A's lead
them; sign-off's hold at those macros passed, with the flow's hold
buffers. The script's line on slow nets still names revision B where it
runs for the grade, which is a label fault of the script.

The scan shift simulation on the grade's netlist passed (``scan_shift: 16
of 16 chains pass, 13,130 flops``), and the four-state check passed
(``FOUR-STATE PASS 425 cycles checked``). ``make signoff-fast`` ended
``make signoff-fast: failed: signoff``.

Revision A beside it
====================

A ``make signoff`` of revisions A and B at commit c80c00b, in a second
clone with its own empty build folder, ran beside this run from 15:58. Its
clock tree database has the DEF digest ``7a64aca6...``
(``scripts/stage_digest.tcl``), that of revision A's clock tree database
built at commit 0e6ceeb, so the grade's keyed changes to the clock tree
stage leave revision A's tree as released. Its global route stage ended
at +5.5 ps setup and +5.1 ps hold. When the grade's route ended,
revision A's route took the router lock (``/tmp/mju-drt.lock``) ahead of
the grade's repair stage, which waits on the same lock. Revision A's run
was stopped at 17:36 so that the grade's repair stage could run, and A and
B were not built further.

What follows
============

The next run of the grade needs the free register tree at the mean
arrival of the other branches, or the port registers on late taps, so that
``pair_tready`` gets its budget back; the register root's net split as
the cursor branch's root is, so that no clock input exceeds 90 ps; and a
repair stage that keeps setup through its hold buffers, since setup fell
from +1.9 ps to -24.0 ps in the flow's view over the stage. Revisions A and
B must then be built and signed off at the grade's commit, as the release
asks.
