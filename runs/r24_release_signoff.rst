=====================================================
Run r24: sign-off of both revisions with the new tree
=====================================================

This run builds both revisions in one ``make signoff`` from a fresh clone
at commit b3942c3, with ``build/`` linked to an empty folder, on eight
threads. Its clock tree stage is the one of run r23, which had been tried
to global route only. It is the first full run with that tree.

Stage times
===========

The stage times are given in the following table.

=================== ========= =================== =========
Stage               Time (s)  Stage               Time (s)
=================== ========= =================== =========
synth               80        route               3,525
floorplan           16        eco                 4,569
taps                16        final               17
pdn                 18        gds                 23
scan                36        views               20
place               56        spef                40
resize              622       Liberty SS, TT, FF  55, 56, 54
detail              33        A's sign-off        1,229
cts                 156       B's ECO             4,731
postcts             104       B's setup, views,    about 1,870
grt                 923
=================== ========= =================== =========

Clock tree
==========

The global route stage gave setup +7.2 ps and hold +5.1 ps with no
overflow, as trial T8 of run r23 did. On the routed database before the
repair stage, read with the repair stage's own extraction at SS and FF,
no clock input was above 90 ps::

   clknet_trunk                           81.7 clkbuf_0_clk/A
   clknet_0_u_right_normalizer.g_lane\[0\].u_lane.clk   79.1 clkbuf_3_5__f_u_right_normalizer.g_lane[0].u_lane.clk/A
   clknet_5_1__leaf_clk_regs              69.3 clkbuf_leaf_291_clk_regs/A
   probe: clock nets above 90 ps: 0 ; above 80: 1

That read was made with a scratch script that is not part of the
repository. The project's target script on the final database gives the
figures below, with the old tree of run r22 beside them.

=============================== ============== ==============
Figure                          r22 (old tree) r24 (new tree)
=============================== ============== ==============
``clk`` slowest sink, SS        328.0 ps       330.2 ps
``clk`` slowest sink, FF        226.9 ps       212.1 ps
``clk`` mean arrival, SS        279.9 ps       280.5 ps
``clk`` skew, SS                105.2 ps       107.0 ps
``ring_clk`` slowest sink, SS   229.9 ps       240.7 ps
Clock nets from 90 to 120 ps    4              0
Worst clock net                 101.6 ps       79.7 ps (trunk)
=============================== ============== ==============

The trunk read 81.7 ps on the routed database, against the 73 ps that r23
predicted from the ratio of routed to estimated slew of the old trunk. At
sign-off its load pin ``clkbuf_0_clk/A`` is the worst clock input, 81.3 ps
at FF in A and 83.6 ps at FF in B. The slowest sink is 2.2 ps later than r22's and 19.8 ps
under the cap.

Clock arrivals by branch
========================

``scripts/clock_report.tcl`` was run after the run on A's and B's final
databases, each with its own SPEF from ``make views`` and ``make
views-b``. The arrivals by branch are given in the
following table (ps, SS late with derate, FF early), with the slowest sink
of each branch in run r13's routed tree before the repair stage (run r08)
for comparison.

=================================== ====== ========== ======= ====== ====== ====== ========
Branch                              Sinks  r13 SS max SS mean SS max FF min FF max B SS max
=================================== ====== ========== ======= ====== ====== ====== ========
free registers                      6,959  356.9      267.2   302.3  131.5  168.7  303.1
macro clock pins                    34     274.7      250.9   259.3  122.2  144.3  260.6
``u_counters.u_counter_gate``       228    306.8      257.7   262.1  133.5  138.6  262.1
``u_counters.u_snapshot_gate``      228    303.4      256.0   257.8  133.3  136.2  258.6
``u_emitter.u_clock_gate``          428    285.0      275.3   282.5  140.7  144.9  283.5
``u_left_normalizer.u_clock_gate``  1,964  357.4      301.4   311.4  154.5  169.0  313.0
``u_left_staging.u_clock_gate``     422    292.5      281.1   289.1  143.4  155.2  290.1
``u_right_normalizer.u_clock_gate`` 1,964  338.7      311.8   330.2  156.8  179.9  332.5
``u_right_staging.u_clock_gate``    422    298.9      283.5   290.0  146.4  154.8  290.0
``u_run_buffer.u_clock_gate``       191    319.4      294.2   300.1  145.8  155.5  301.0
all sinks                           12,840 357.4              330.2  122.2  179.9  332.5
=================================== ====== ========== ======= ====== ====== ====== ========

The trunk driver's output arrives at 60.4 ps at SS and 27.6 ps at FF
(``ring_clk``: 64.8 and 29.6 ps). The spread over all sinks is 107.0 ps
at SS and 57.7 ps at FF. The gated branches' means lie from 11.2 ps before
to 44.6 ps after the free registers' mean at SS, and the two normalizer
branches, which hold 3,928 sinks, are the latest, as they were in r13.
The target script's 212.1 ps at FF is the late arrival with derate, so
it lies above this table's early FF maximum.

The hold slack of A's final database spread as follows over its 27,710
timed endpoints: none below 0, 42 from 0 to 10 ps, 6,120 from 10 to 20 ps,
16,669 from 20 to 50 ps and 4,879 above. The script reads A's constraints,
so for B's database, read with A's 5 ps of hold uncertainty, the counts
are none, 9, 5,598, 16,741 and 5,362. B's own hold figures at its 10 ps
are those of the sign-off command below.

Revision A
==========

The repair stage swapped 62 drivers to a faster flavor after its routed
transition read and one scan flop to a slower flavor for hold::

   eco: u_run_buffer.group_write_data\[0\]\[42\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_cursor.g_side\[0\].landing\[284\]$_DFF_P_/SI, 1.8 to 9.4 ps

The sign-off command's last line::

   SIGNOFF PASS mju: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own scripts passed::

   insertion_delay  330.2 ps at slow         at most 350 ps         PASS
   hold_buffers     2.36% of cell area       at most 10%            PASS
   slvt_share       1.31% of cells           at most 25%            PASS
   utilization      53.99% at floorplan      54 +/- 1%              PASS
   scan_shift: 16 of 16 chains pass, 13,130 flops
   FOUR-STATE PASS 425 cycles checked

Setup at SS was +20.8 ps (r22: +10.5 ps), hold +5.8 ps at FF, +12.5 ps at
TT and +25.1 ps at SS, the slowest pin 100.6 ps at SS
(``_085780_/Y``), and the static IR drop 0.94%. Every macro whose inputs the
script traces to registers leads them at both corners, at FF by 1.0 ps
(left staging word 3) to 24.2 ps. The script finds no input register
within two cells of run buffer macro 0. The target script counts 882 signal nets from 90 to 120 ps and no
clock net, which is the work list of revision B.

Revision B
==========

B's ECO on A's final database started from 882 signal nets from 90 to
120 ps and hold at B's 10 ps uncertainty of +0.1 ps at FF, +6.8 ps at TT
and +20.1 ps at SS on its own extraction, with no failing endpoint. Its
steps, as the stage logs them::

   eco_b: 1353 Vt swaps for transition
   eco_b: 1187 cells added, 25 resized, 1348 swapped, 4 moved (0.00% of 85233)
   eco_b: hold buffers 344.5 um2 (2.90% of cell area), SLVT 1554 of 85233 cells (1.82%)
   eco_b_setup: routed       setup SS   17.5 ps, hold SS   22.4, TT    7.1, FF   -0.7 ps
   eco_b_setup: 82 Vt swaps for transition
   eco_b_setup: 3 Vt swaps for hold
   eco_b_setup: hold         setup SS   17.5 ps, hold SS   23.1, TT    9.4, FF    3.6 ps

The sign-off command's last line::

   SIGNOFF PASS mju_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS was +17.5 ps, hold +1.5 ps at FF, +9.7 ps at TT and +23.1 ps
at SS with B's uncertainty, and no pin was above 90 ps (worst 88.4 ps on
``_074679_/A`` at SS, 83.6 ps on ``clkbuf_0_clk/A`` at FF). The command
counts 1,187 cells added, 1,447 resized or swapped and 4 moved of 86,195
(0.005%). The target script on B's final database, run by hand with B's
SPEF, gives hold buffers 2.89% of cell area (344.4 of 11,927.8 um2), SLVT
1,568 of 86,195 cells (1.82%) and the slowest sink 332.5 ps at SS.

The 14 clock buffer inputs that kept B open in runs r21 and r22 are gone,
so the pending list is empty. The before and after table of the ECO is in
the README.

Release
=======

After ``make signoff`` (which ended ``make signoff: every check passed``,
real time 283 min 53 s), the two release runs were made on the same build
with the pending list empty::

   signoff run signoff/mju.toml --release --out build/release/mju
   SIGNOFF PASS mju: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mju_b.toml --release --out build/release/mju_b
   SIGNOFF PASS mju_b: 30 passed; not applicable: antenna, rebuilt, levels, faults

The first attempt at A's release run was stopped by hand while B's ECO
was routing, because the two together left 4 GB of memory free. It was
started again after the ECO.
