############################
Nueces-MJU integration notes
############################

========
1 Design
========

Nueces-MJU is the composite-key merge-join unit of the analytics
accelerator, which takes two row streams sorted on the same key and sends
the row-ID pairs of their inner equi-join. It is one flat ASAP7 block of
about 72,500 cells at synthesis and 20 SRAM macros, built for 850 MHz at SS
(0.63 V, 100 C).

=======
2 Views
=======

Revision A is the full implementation, and revision B a timing ECO on A's
routed database with tighter hold and transition limits (section 8). Each
revision is handed over as the views in the following table, written into
``build/mju/`` by the targets given for A and into ``build/mju_b/`` by
``make views-b`` for B.

============= ========================================== ================== =====================================
View          Files                                      Target (A)         Made from
============= ========================================== ================== =====================================
GDS           ``final/6_final.gds``                      ``make gds``       final DEF and the kit's cell layouts
LEF abstract  ``views/mju.lef``                          ``make abstract``  final database
Netlists      ``views/mju.v``, ``views/mju_pg.v``        ``make netlist``   final database
SPEF          ``views/mju.spef``                         ``make spef``      final database
Liberty       ``views/mju_ss.lib``, ``mju_tt.lib``,        ``make liberty``   final database and its SPEF
              ``mju_ff.lib``
SDC           ``views/mju_func.sdc``, ``mju_shift.sdc``  ``make sdc``       final database, its SPEF and the
                                                                            constraints by mode
============= ========================================== ================== =====================================

The GDS is streamed by KLayout and checked against the DEF for its
components and every via. The SRAM macros have no layout in the kit, so
their cells are empty in the GDS and are black boxes in LVS. The abstract
blocks every layer that the block uses over its whole outline. ``mju.v``
leaves out the taps, fillers and decaps, and ``mju_pg.v`` keeps every cell
with its supply pins for LVS. The SPEF is extracted with the kit's single
rule set, which serves SS, TT and FF alike.

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session that reads the cell libraries of its own corner alone. With the SS
libraries beside another corner, the model takes SS clock-to-output delays,
which would hide hold misses at the top. The functional SDC is read less
``set_driving_cell``, to avoid counting the block's assumed drivers in arcs
where the accelerator's own drivers count again. The cell is ``mju`` in
both revisions and each library is named by its corner alone (``mju_ss``),
so only one revision can be loaded at a time.

The project's constraints place each port budget at the mean register
arrival (section 4) through a procedure of the sign-off command, which chip
integration does not have. The hand-off SDC of each mode is therefore
written by ``flow/handoff_sdc.tcl`` from the final database, timed with its
extracted parasitics at SS, TT and FF, with each budget resolved to a
``-reference_pin`` on the register clock pin nearest the mean arrival at
every corner. It is plain SDC in ps and fF, with a banner that names the
script. ``make views`` then reads each hand-off SDC in a fresh session of
OpenROAD's timer (``sta``) that holds only the hand-off netlist, the SPEF
and the kit's Liberty at SS, and fails on any warning or error from the
SDC (``make sdc-check``, ``make sdc-check-b`` for B). Revision B's
hand-off SDC, ``mju_b_func.sdc`` and ``mju_b_shift.sdc``, is written the
same way from B's final database, with B's 10 ps of hold uncertainty and
90 ps transition limit.

===================
3 Ports and budgets
===================

In the constraints every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output drives 4 fF. A budget is the external delay in the ``func``
mode against the clock of the port, counted from the mean clock arrival at
the block's registers, and every port has a minimum external delay of 0.
The interfaces are given in the following table. The meaning of each port
is given in Nueces-MJU interface, section 1, and the time left inside the
block in Nueces-MJU specification, section 14.

============== ========================================================= ==== ============ ===================== =====================
Interface      Ports                                                     Dir  Clock        Edge and layers       Budget
============== ========================================================= ==== ============ ===================== =====================
Left rows      ``left_tdata[511:0]``, ``left_tvalid``, ``left_tlast``    in   ``clk``      west, M4 and M6       530 ps
Left rows      ``left_tready``                                           out  ``clk``      west, M4 and M6       530 ps
Right rows     ``right_tdata[511:0]``, ``right_tvalid``, ``right_tlast`` in   ``clk``      north, M5 and M7      530 ps
Right rows     ``right_tready``                                          out  ``clk``      north, M5 and M7      530 ps
Pairs          ``pair_tdata[63:0]``, ``pair_tkeep[7:0]``,                out  ``clk``      east, M4 and M6       590 ps
               ``pair_tvalid``, ``pair_tlast``
Pairs          ``pair_tready``                                           in   ``clk``      east, M4 and M6       590 ps
Register ring  ``ring_in_valid``, ``ring_in_cmd``, ``ring_id[2:0]``,     in   ``ring_clk`` south, M5 and M7      4 ns
               ``ring_in_data[15:0]``
Register ring  ``ring_out_valid``, ``ring_out_cmd``,                     out  ``ring_clk`` south, M5 and M7      4 ns
               ``ring_out_data[15:0]``
Clocks         ``clk``                                                   in   none         south-west corner, M7 none
Clocks         ``ring_clk``                                              in   none         south, M7             none
Resets         ``rst_n``, ``ring_rst_n``                                 in   asynchronous south, M5             1,176 ps inside, no hold
Test           ``scan_en``, ``test_mode``                                in   both         south, M5 and M7      none, constant in each mode
Test           ``scan_in[15:0]``                                         in   by chain     south, M5             4 ns in ``shift``
Test           ``scan_out[15:0]``                                        out  by chain     south, M7             4 ns in ``shift``
============== ========================================================= ==== ============ ===================== =====================

The die is 201.42 um by 155.52 um. The left pins span the west edge, the
right pins the west 47% of the north edge, and the pair pins the east edge
between the pair FIFO column and the right staging row. On the south edge
the resets, ``ring_clk`` and the ring pins run from 5 um past the core's
west end to 35% of the core width, and the test pins follow. The scan
ports are false paths in ``func``, and the resets and the crossings between
the clocks are bounded to 1,176 ps without a hold check in both modes.

========
4 Clocks
========

``clk`` enters at the south-west corner and ``ring_clk`` on the south edge
among the ring pins, both on M7. Each pin drives a wire of about 50 um
north, past the left staging macros, to a ``BUFx24_ASAP7_75t_L`` in the
channel west of them. That buffer drives a trunk of three times the
minimum width and twice the spacing on M6 and M7 to the roots of its tree
near the centre of its sinks. The port's own wire and the buffer's input
load the accelerator's clock driver with about 9.7 fF at ``clk`` and
about 10.8 fF at ``ring_clk`` (SPEF of run r26). Every inner net of both
trees is routed on M6 and M7, and the port registers get no intentional
skew.

The ``clk`` and ``ring_clk`` figures of the tree are given in the following
table, with the insertion delay defined as in Nueces-MJU specification,
section 13. They come from the project's target script on the final
database of run r33, with its extracted parasitics.

========================= ======== ======== ======
Figure                    SS       FF       Limit
========================= ======== ======== ======
``clk`` slowest sink      320.1 ps 206.4 ps 350 ps
``clk`` mean arrival      282.2 ps 179.6 ps none
``clk`` earliest sink     224.9 ps 144.4 ps none
``ring_clk`` slowest sink 240.2 ps 141.8 ps none
``ring_clk`` mean arrival 204.6 ps 124.8 ps none
========================= ======== ======== ======

The port registers of ``clk`` lie within 31.4 ps of the mean arrival at
the worst corner (sign-off command, run r33). Revision B keeps the tree,
and its slowest sink reads 324.4 ps at SS and 209.7 ps at FF, since the
ECO's new cells and wires change the parasitics around the tree.

Because the budgets count from the mean arrival, the accelerator sees the
block as one clock sink with that latency, its port registers spread about
it by the port skew. The accelerator's tree should therefore deliver the
edge at ``clk`` earlier than at its own registers by the mean arrival.

The Liberty views carry the latency in their arcs. ``clk`` and ``ring_clk``
have minimum and maximum clock tree path arcs with the insertion delay of
the extracted tree, and the setup, hold and clock-to-output arcs count from
the clock pin with the tree in them. Timing at the top must therefore not
add the block's latency a second time.

======================
5 Supplies and IR drop
======================

``VDD`` and ``VSS`` have a pin on every M9 strap of the block. The straps
run north to south, 1.6 um wide with 0.4 um between the two straps of a
pair, at a pitch of 10.6 um. The 19 pairs, and thus 19 ``VDD`` and 19
``VSS`` pins, span x = 4 um to 197 um (run r12). M8 and M9 carry no
signals.

At the workload the sign-off power check counts 96.7 mW, of which
80.1 mW is in the macros (run r33). The block's own static drop, measured from its M9
pins, is given in the following table. The drop of the accelerator's grid
down to these pins adds to it, so the 2% is shared between the two levels,
and the accelerator's grid may drop at most the difference.

======== ============================== ==============
Rail     Drop from the M9 pins at SS    Limit
======== ============================== ==============
``VDD``  0.94%, 5.94 mV (run r33)       2% (12.6 mV)
``VSS``  0.93%, 5.89 mV (run r33)       2% (12.6 mV)
======== ============================== ==============

====================
6 Scan and test mode
====================

Scan is full, with muxed scan flops of the SDFH family whose only output is
QN. Every flop inverts, so a chain with an odd number of flops delivers its
input inverted at ``scan_out``. Of the 16 chains, chains 0 to 14 run on
``clk`` and take the scan ports from west to east by their mean position,
and chain 15 runs on ``ring_clk``. No chain mixes the clocks or ends on the
first stage of a synchronizer. Of the 13,130 scan flops (run r07), chains
0 to 14 hold equal slices of the core flops, 853 or 854 each (run r06), and
chain 15 the ring domain's. A full load takes 854 shift cycles, 8.54 us at
100 MHz.

In ``func`` both ``scan_en`` and ``test_mode`` are 0 and ``clk`` runs at
850 MHz. In ``shift`` both are 1 and ``clk`` runs at 100 MHz. ``ring_clk``
runs at 100 MHz in both modes, asynchronous to ``clk``. ``scan_en`` selects
the scan input of every flop and is the test enable of every clock gate,
so that gated flops shift too. ``test_mode`` holds both synchronized
resets inactive and the macro enables off. Both are held constant by case
analysis in each mode and carry no budget in the SDC, so they must be
settled before the first shift edge.

========
7 Resets
========

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain, and
either can be asserted while the other domain runs. Each is asserted
asynchronously at its pin and must stay low for at least two cycles of its
domain's clock. It passes a three-stage synchronizer on that clock, and the
registers are reset synchronously. The ports of a domain close from the
synchronizer's second stage, one cycle before its logic enters reset, and
open only after the logic has left it.

The ports are given in the following table in cycles of the domain's
clock. Cycle a is the first after the synchronizer takes the low level,
and cycle r the first after it takes the high level.

============= ======================================== ========================================
Cycle         Core ports (``rst_n``)                   Ring ports (``ring_rst_n``)
============= ======================================== ========================================
a             Unchanged. A beat can still be           Unchanged.
              transferred at the end of cycle a.
a+1 to r+1    ``left_tready``, ``right_tready`` and    ``ring_out_valid`` is 0 and input words
              ``pair_tvalid`` are low.                 are not taken.
r+2           All three stay low. The core's reload    The word on the input is taken, and a
              request is served from here on.          command word here is answered normally.
============= ======================================== ========================================

A core reset alone aborts the current join without an end beat. Rows
transferred up to cycle a are discarded, a pair not transferred by the end
of cycle a is withdrawn, and the counters and their snapshot are cleared.
The ring node answers frames throughout, and a COMMIT or SNAPSHOT written
during the reset is taken. The core reloads the last committed set in a
round trip to the ring domain, and the row ports open 25 to 60 core cycles
after cycle r+2 (about 3 to 7 ring cycles at the functional clocks) if its
enable is 1, and one round trip later where a handshake was open at the
reset or a COMMIT was taken meanwhile (Nueces-MJU interface, section 5).

A ring reset alone returns the live registers to their defaults, leaves
nothing committed (a reload then loads enable 0) and clears the commit and
snapshot pending bits. Frames in flight through the node are lost and are
retried by the ring master, and a COMMIT or SNAPSHOT in a lost frame has no
effect. The core keeps its shadow set and counters and goes on with its
joins, and the configuration must be written and committed again. The core
takes nothing from the ring domain while ``ring_rst_n`` is low and for 63
core cycles after it rises.

At power-up both pins must be pulsed, and ``ring_rst_n`` must fall at least
one core cycle before ``rst_n`` rises. The row ports then stay closed until a commit with
enable 1, from any power-up state.

===================
8 Revisions A and B
===================

The two revisions differ as given in the following table.

==================== ================================== ==================================
Item                 Revision A                         Revision B
==================== ================================== ==================================
Hold uncertainty     5 ps                               10 ps
Maximum transition   120 ps                             90 ps
May change           the whole implementation           Vt swaps, resizing and buffers, on
                                                        at most 3% of the instances
Frozen               the RTL                            logic, macros, pins and their
                                                        order, outline, clock tree
Liberty corners      SS, TT, FF                         SS, TT, FF
Targets              ``make gds``, ``make views``       ``make views-b``
Sign-off name        ``mju``                            ``mju_b``
==================== ================================== ==================================

Revision B must stay equivalent to the unchanged RTL and meet setup at SS.
Sections 3, 4, 6 and 7 hold for both revisions, and B's views replace A's
one for one. The sign-off figures of both revisions from run r33 are
given in the following table, each judged at its own revision's limits.

========================== ================= ========== ====================
Figure                     Limit             Revision A Revision B
========================== ================= ========== ====================
Worst setup slack at SS    0 ps or more      +14.3 ps   +42.6 ps
Worst hold slack at FF     0 ps or more      +5.6 ps    +5.1 ps
Worst hold slack at TT     0 ps or more      +12.0 ps   +14.6 ps
Worst hold slack at SS     0 ps or more      +25.9 ps   +26.5 ps
Hold uncertainty                             5 ps       10 ps
Worst transition           A 120 ps, B 90 ps 107.5 ps   87.0 ps
Static IR drop, worse rail 2%                0.94%      0.94%
Instances moved by the ECO 3%                none       none of 85,752
========================== ================= ========== ====================

=================
9 The 1 GHz grade
=================

The 1 GHz grade, configuration ``mju_fast``, is the same RTL built for a
1,000 ps ``clk`` at SS in revision A's die, with revision B's 10 ps of
hold uncertainty and 90 ps transition limit. ``make CONFIG=mju_fast gds
views`` (or ``make fast-views``) writes its views into ``build/mju_fast/``
under the same names as revision A's (section 2), and its hand-off SDC as
``views/mju_fast_func.sdc`` and ``views/mju_fast_shift.sdc``. The cell is
``mju`` and the libraries are named by corner, as for A and B, so one of
the three can be loaded at a time.

The grade differs from revisions A and B as given in the following table.

==================== ===================== ===================== =====================
Item                 Revision A            Revision B            1 GHz grade
==================== ===================== ===================== =====================
``clk`` period       1,176 ps              1,176 ps              1,000 ps
Hold uncertainty     5 ps                  10 ps                 10 ps
Maximum transition   120 ps                90 ps                 90 ps
Crossings and resets 1,176 ps              1,176 ps              1,000 ps
Port budgets         section 3             section 3             section 3, unchanged in ps
Die, pins, macros    section 3             A's                   A's
Clock tree           section 4             A's                   A's, cursor branch, free stage
Built by             ``make gds views``    ``make views-b``      ``make fast-views``
Sign-off name        ``mju``               ``mju_b``             ``mju_fast``
==================== ===================== ===================== =====================

Because the port budgets keep their external delays in picoseconds, the
time left inside the block on a port path is 168 ps shorter than in A and
B (Nueces-MJU specification, section 19). The accelerator's side of each
interface is unchanged.

The grade's tree adds one branch for the cursor's and the tie resolver's
4,373 registers, rooted on the clock gates' root net, so that the cursor
loop has one common clock path, and puts the free registers one buffer
stage later than in revision A, so that they arrive with that branch.
The clock figures of the grade's final database in run r29 are given in
the following table.

======================================== =================== =====================
Figure                                   SS                  Source
======================================== =================== =====================
Mean ``clk`` arrival at the registers    274.1 ps            sign-off command
Port registers against the mean arrival  39.1 ps at most     sign-off command
Cursor registers' spread                 50.4 ps             ``scripts/paths_report.tcl``
Insertion delay from the ``clk`` pin     336.5 ps            ``scripts/targets.tcl``
Clock skew, spread of the ``clk`` sinks  92.8 ps             ``scripts/targets.tcl``
======================================== =================== =====================

The grade is signed off by run r29 (``SIGNOFF PASS mju_fast``) with
+11.3 ps of setup and +8.4 ps of hold, and its views in
``build/mju_fast/`` come from that run's final database. It is not yet
released: revisions A and B are signed off at commit d3698a5 (run r30),
and the grade's build from an empty build folder at that commit (run r31)
has reached global route and is still to be finished. Section 4's clock
figures are revision A's alone.
