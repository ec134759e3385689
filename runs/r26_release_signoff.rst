==================================================
Run r26: release 1.0.1, sign-off of both revisions
==================================================

This run builds both revisions with ``make signoff`` from a fresh clone at
commit 0e6ceeb, with ``build/`` linked to an empty folder, on eight
threads. It is the first run with the post-tree stage's mirroring in a
fresh session (run r25), the hand-off SDC written from the timed database,
B's own checks inside ``make signoff``, and B's wider working margins.

Stage times
===========

The run started at 09:30. The stage times are given in the following
table.

=================== ========= =================== =========
Stage               Time (s)  Stage               Time (s)
=================== ========= =================== =========
synth               45        route               2,333
floorplan           8         eco                 2,901
taps                8         final               13
pdn                 8         gds                 18
scan                24        views               15
place               32        spef                33
resize              439       Liberty SS, TT, FF  49, 40, 40
detail              19        hand-off SDC        90, 89
cts                 105       A's sign-off        1,093
postcts             86        B's ECO             2,850
grt                 508       B's setup, views    116, 95
=================== ========= =================== =========

Every stage database up to the global route equals, by the DEF digest of
``scripts/stage_digest.tcl``, that of a second clean build of the same
commit made beside it (run r25).

B's ECO was stopped by the kernel for memory in its detailed route at
11:45 (``Out of memory: Killed process 31184 (openroad.bin) ...
anon-rss:26002948kB``). Beside the route, a ``signoff run
signoff/mju.toml --release`` was running on A's finished
build, and the grade's global route stage of run r27 was running, which
together left 4 GB free at the peak. ``make signoff`` ended ``make
signoff: failed: revision-b`` after 8,421 s. It was started again in the
same build folder at 11:53, with nothing else beside it. The content
stamps of every stage of A were unchanged, so it rebuilt nothing of A,
ran A's sign-off command and own checks again, and built revision B.

Revision A
==========

The sign-off command's last line, the same in both passes::

   SIGNOFF PASS mju: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's workspace,
where the locked files are not found. ``signoff lock`` passes in the
workspace.

The project's own scripts passed::

   insertion_delay  329.8 ps at slow         at most 350 ps         PASS
   macro_lead       every macro judged at slow and fast
   hold_buffers     2.38% of cell area       at most 10%            PASS
   slvt_share       1.33% of cells           at most 25%            PASS
   utilization      53.99% at floorplan      54 +/- 1%              PASS
   scan_shift: 16 of 16 chains pass, 13,130 flops
   FOUR-STATE PASS 425 cycles checked

Setup at SS was +20.5 ps, hold +5.8 ps at FF, +12.5 ps at TT and +26.0 ps
at SS, the slowest signal pin 106.4 ps (``left_write_tail[99]``), the
static IR drop 0.94% (5.93 mV), port-register skew 40.1 ps, power 96.5 mW
at SS (an estimate), cell area 11,824.4 um2 and wire length 607,133 um.
The target script counts 905 signal nets from 90 to 120 ps and no clock
net, the work list of revision B. The repair stage swapped 50 drivers to a
faster flavor and none to a slower one. Every figure equals the rebuild of
release 1.0 on another machine (run r25).

The target script now traces every macro's inputs back to their
registers at any depth, and judges run buffer macro 0 with its 42 input
registers (22.3 ps of lead at FF). Through the deeper logic it also finds
earlier registers behind five left staging macros, which therefore read
-6.0 to -9.0 ps at FF, where the two-cell trace of run r24 found none
below +1.0 ps. Hold at every macro input is met at sign-off. On a copy
of the global route database with the inputs of run buffer macro 0
disconnected, the script failed as it should::

   macro lead u_run_buffer.g_macro\[0\].u_ram.u_macro   no input register found
   macro_lead       not measured             every macro judged     FAIL  no input register found for u_run_buffer.g_macro\[0\].u_ram.u_macro
   targets: 1 failed (macro_lead)

Hand-off SDC
============

``flow/handoff_sdc.tcl`` wrote ``views/mju_func.sdc`` (3,633 lines) and
``views/mju_shift.sdc`` (3,599 lines) with every port budget against the
register clock pin ``u_emitter.track_left_id[1][12]/CLK``. A fresh ``sta``
session with only the hand-off netlist, the SPEF and the kit's Liberty at
SS read them and gave the figures in the following table, beside the
sign-off command's.

=============== =========================== ===========================
Mode            Fresh session at SS         Sign-off at SS
=============== =========================== ===========================
``func``        setup +20.5 ps, hold        setup +20.5 ps, hold
                +26.0 ps                    +26.0 ps
``shift``       setup +986.2 ps, hold       setup +643.0 ps, hold
                +28.2 ps                    +26.0 ps
=============== =========================== ===========================

The ``func`` figures are equal. In ``shift`` the sign-off's worst path
runs from ``u_counters.snapshot_count[0][4]`` to
``u_ring_node.ring_out_data[4]`` under the crossing's 1,176 ps bound
(+643.0 ps). That register sits behind a clock gate whose test enable
the shift mode holds at 1, and OpenSTA alone passes no clock edge through
such a gate, so the fresh session leaves it untimed, as 'signoff help
closing' describes, and its worst path is the next crossing, from
``u_config_cdc.config_set[0]`` (+986.2 ps). Both SDCs carry the same
exceptions, case analysis and derates.

The make rule's scan for warnings did not run in this run. Its sed range
held a doubled dollar, so sed stopped with ``unknown command: `$'`` and the
empty output passed. The two logs were searched with the rule's pattern after the run, and
neither holds a warning or an error after the SDC is read. Commit 7220fb4
fixed the rule, which now fails when the read section is missing. On this
run's views it passes ``mju_func.sdc`` and fails a copy with one
``set_load`` on an unknown port::

   Warning 366: warn_func.sdc line 3635, port 'no_such_port' not found.
   sdc-check: /tmp/hc/warn_func.sdc read with warnings, see /tmp/hc/warn.log

Worst paths
===========

``scripts/paths_report.tcl`` read A's final database with its SPEF, one
corner a session, in the functional mode. The five worst setup paths at
SS are given in the following table, with the clock arrival at the launch
and capture registers.

===== ================================ ================================= ============ =============
Slack Launch                           Capture                           Launch clock Capture clock
===== ================================ ================================= ============ =============
+20.5 ``u_cursor.g_side[1].head[356]`` ``u_cursor.right_head_tail[139]`` 261.2 ps     217.9 ps
+21.2 ``u_cursor.g_side[1].head[356]`` ``u_cursor.right_head_tail[138]`` 261.2 ps     217.8 ps
+22.9 ``u_cursor.g_side[1].head[356]`` ``u_cursor.right_head_tail[130]`` 261.2 ps     220.3 ps
+22.9 ``u_cursor.g_side[1].head[356]`` ``u_cursor.right_head_tail[132]`` 261.2 ps     220.4 ps
+24.6 ``u_cursor.g_side[1].head[356]`` ``u_cursor.right_head_tail[140]`` 261.2 ps     221.1 ps
===== ================================ ================================= ============ =============

The five worst hold paths at FF are given in the following table.

===== ================================== ================================== ============ =============
Slack Launch                             Capture                            Launch clock Capture clock
===== ================================== ================================== ============ =============
+5.8  ``u_emitter.track_left_id[0][8]``  ``u_emitter.track_left_id[0][7]``  152.0 ps     185.6 ps
+5.9  ``u_emitter.track_left_id[0][9]``  ``u_emitter.track_left_id[0][10]`` 152.1 ps     184.3 ps
+6.8  ``u_emitter.job_queue[1][15]``     ``u_emitter.job_queue[1][16]``     152.7 ps     187.8 ps
+6.9  ``u_cursor.right_head_tail[220]``  ``u_cursor.right_head_tail[191]``  151.9 ps     185.1 ps
+8.0  ``u_emitter.track_left_id[3][13]`` ``u_emitter.track_left_id[1][20]`` 154.3 ps     187.3 ps
===== ================================== ================================== ============ =============

Revision B's five worst setup paths at SS are the same cursor loop,
from +21.0 ps, with the same clocks within 1 ps. Its five worst hold
paths at FF, read with B's constraints (10 ps of hold uncertainty), are
given in the following table.

===== ================================= =================================== ============ =============
Slack Launch                            Capture                             Launch clock Capture clock
===== ================================= =================================== ============ =============
+1.4  ``u_emitter.job_queue[1][15]``    ``u_emitter.job_queue[1][16]``      152.8 ps     188.0 ps
+1.9  ``u_emitter.track_left_id[1][6]`` ``u_emitter.track_left_id[2][3]``   152.0 ps     183.9 ps
+2.0  ``left_tdata[108]``               ``u_left_stream_in.skid_data[108]`` 140.2 ps     200.7 ps
+2.5  ``left_tdata[135]``               ``u_left_stream_in.skid_data[135]`` 140.2 ps     197.6 ps
+2.6  ``left_tdata[35]``                ``u_left_stream_in.skid_data[35]``  140.2 ps     202.3 ps
===== ================================= =================================== ============ =============

For an input the launch clock is the port budget's reference register.

Setup is limited by the cursor loop. The launch register sits under the
copy of the register root and the capture register under the root, and
the capture clock arrives 43.3 ps before the launch clock. The copy was
made by the tree stage after the builder: the register root then drove
eight level-3 buffers, and the copy took the four on one side of the
median of their positions. The cursor's registers hang under leaves of
both halves, 3,083 under the copy and 1,290 under the root, because the
split follows position and not units. The data path itself takes about
1.06 ns, with five wire repeaters in a row before the last gate. At SS
the cursor's and the tie resolver's 4,373 registers arrive from 247.9 to
291.8 ps, and at FF from 138.1 to 171.2 ps, which the specification now
states. Hold is limited by registers that shift into each other with
little logic between them (the emitter's left-row track and job queue)
and whose capture clock arrives 33 ps after the launch at FF, behind the
emitter's clock gate.

Revision B
==========

B's ECO on A's final database started from 905 signal nets from 90 to
120 ps and hold at B's 10 ps uncertainty of +2.4 ps at FF, +7.3 ps at TT
and +21.0 ps at SS on its own extraction, with no failing endpoint. Its
steps, as the stages log them::

   eco_b: 1911 Vt swaps for transition
   eco_b: 54 cells resized in place for transition
   eco_b: 757 cells added, 54 resized, 1882 swapped, 2 moved (0.00% of 84855)
   eco_b: hold buffers 347.8 um2 (2.93% of cell area), SLVT 1650 of 84855 cells (1.94%)
   eco_b_setup: routed       setup SS   21.0 ps, hold SS   22.3, TT    8.5, FF    4.9 ps
   eco_b_setup: 187 Vt swaps for transition
   eco_b_setup: 6 Vt swaps for hold
   eco_b_setup: hold         setup SS   21.0 ps, hold SS   22.3, TT    8.5, FF    3.3 ps

Against r24 (1,348 swaps and 1,187 cells added), the 84 ps working limit
took more nets by Vt swap and fewer by buffer. The router cleared its
markers in six iterations. The last stage's transition swaps took its
own FF hold from 4.9 to 3.3 ps, which its 3 ps guard allows. Its hold
step then swapped six cells, but the worst endpoints' paths were already
of the slowest flavor or would have taken a net above 84 ps, so the 6 ps
floor was not reached.

The sign-off command's last line::

   SIGNOFF PASS mju_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Setup at SS was +21.0 ps, hold +1.4 ps at FF, +8.7 ps at TT and +22.3 ps
at SS with B's uncertainty, and no pin was above 90 ps (worst 86.6 ps on
``_085794_/A`` at SS, 84.3 ps on ``clkbuf_0_clk/A`` at FF). The command
counts 757 cells added, 2,117 resized or swapped and 2 moved of 85,817
(0.002%), with the frozen logic, ports, pins, pin order, outline and clock
tree unchanged.

B's own checks, now inside ``make signoff``, passed::

   insertion_delay  331.1 ps at slow         at most 350 ps         PASS
   macro_lead       every macro judged at slow and fast
   hold_buffers     2.92% of cell area       at most 10%            PASS
   slvt_share       1.99% of cells           at most 25%            PASS
   utilization      53.99% at floorplan      54 +/- 1%              PASS
   signal nets  87347:     0 from 90 to 90 ps,    0 above, worst 86.6 ps on net11740
   scan_shift: 16 of 16 chains pass, 13,130 flops
   revision B: every check passed

B's hand-off SDC read in a fresh session as A's did, with +21.0 ps setup
and +22.3 ps hold at SS in ``func``, equal to the sign-off, and +985.5 ps
and +26.1 ps in ``shift``, where the sign-off reads +641.9 ps and
+22.3 ps for the reason given for A. Neither log holds a warning or an
error after the SDC is read (searched after the run). The second ``make signoff``
ended ``make signoff: every check passed`` after 4,520 s.

Hold at FF is B's smallest margin. It is 1.4 ps on the emitter's job
queue, a register to register shift behind the emitter's clock gate
whose capture arrives 35 ps after its launch, and r24 read +1.5 ps on the
same kind of path. The build repeats (run r25), so the margin is what
any clean build of this commit gives.

Release
=======

After ``make signoff`` (second pass, which ended ``make signoff: every
check passed``), the two release runs were made on the same build with the
pending list empty, A's while B's ECO stages after the route ran and B's
after B's checks::

   signoff run signoff/mju.toml --release --out build/release/mju
   SIGNOFF PASS mju: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mju_b.toml --release --out build/release/mju_b
   SIGNOFF PASS mju_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.0.1 is made from commit 0e6ceeb on this run.
