########################
Nueces-MJU design review
########################

The plan of Nueces-MJU (its specification with the floorplan and clocking)
was reviewed once before design work began, by reviewers who had no part
in it and had only the requirements and the plan. The review worked
concrete cases through the plan, recomputed its budgets, and reported only
faults shown by a failing case. Each finding was fixed in the plan, and the
Nueces-MJU specification describes the design with the fixes.

The findings are given in the following table. For each serious finding
the first run or check named fails without the fix. The testbench runs are
named by their plusargs (``test=joins``), and the checks of the
``signoff`` command by their names.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 26 18

   * - No.
     - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - The end of a join is lost at the pair output.
     - Left L1 (key 5), L2 (key 9, ``tlast``). Right R1 (key 5), R2
       (key 7), 1,000 idle cycles, R3 (key 8, ``tlast``). The pair (L1, R1)
       leaves through the empty-FIFO bypass near cycle 10 without
       ``pair_tlast``, and the join ends 1,000 cycles later with no pair
       left to mark it. Under back-pressure an odd last pair also waits in
       the write gather for a partner.
     - serious
     - Every join ends with one end beat (``pair_tkeep`` = 0,
       ``pair_tlast`` = 1). A queue of per-join pair counts beside the FIFO
       places it after the join's pairs. A lone pair is written to one
       macro alone.
     - ``test=joins`` (last pair long before the end), ``test=backpressure``,
       ``test=model``
   * - 2
     - An empty relation cannot be sent.
     - A right relation with no rows. Every beat was a row, and the side
       had no beat to carry ``tlast``. The cursor waits for a right head
       forever, and the rows of the next join are joined against this one.
     - serious
     - ``tdata[358]`` marks an end-only beat, legal only with ``tlast``. It
       passes staging as an entry flagged ``end``.
     - ``test=joins`` (one empty side, two empty sides)
   * - 3
     - Back-to-back joins are not kept apart.
     - Join 1 is L (key 7, ``tlast``) and R (key 7, ``tlast``). The first
       right row R' (key 7) of join 2 is accepted on credit before join 1
       ends, gets ``same_key`` against R, and is taken into join 1's group.
       Join 1 gets a wrong pair and join 2 loses one. A join whose first
       key is below the last key of the join before also sets
       ``order_error``.
     - serious
     - Staging stores ``last``, and the previous-key compare restarts after
       ``tlast``. A side stays closed after its ``tlast`` until the join
       has ended and the next set is loaded.
     - ``test=joins`` (equal keys across the boundary), ``test=model``
   * - 4
     - The configuration copy can be torn or never taken.
     - The key changes from one int32 column to two columns in several
       ring frames. The column count, written while the core is idle, is
       copied at once. The type writes land during the next join and wait
       for the one after, which runs with the new count and the old types
       and encodes keys wrongly without a flag. With streams that do not
       pause, a copy taken only while idle is never taken.
     - serious
     - A COMMIT register. A commit holds the whole set and requests one
       copy, which the core loads into both normalizers in one cycle at the
       next join boundary (which finding 3 makes safe). STATUS shows a
       pending commit.
     - ``test=joins`` (write and commit during a join), ``test=types``
       (each configuration committed inside the previous join),
       ``test=ring`` (commit while pending)
   * - 5
     - A tie takes exactly 5 cycles, with no margin.
     - A head that has just advanced loads the tail address at edge 0, the
       macro takes it at edge 1, the tail is registered at edge 2, the
       compare takes edges 3 and 4, and the cursor acts at edge 5. One more
       register on the long tail route makes it 6.
     - minor
     - The tail is read at the same address as its prefix and moves with
       its head through the queue. A tie takes 3 cycles.
     - ``test=workload`` (``tie_cycles`` at most 5), ``test=groups`` (tie
       right after an advance)
   * - 6
     - Ring framing is lost across a ring reset.
     - The ring reset of unit 2 ends at ring edge m. The command word for
       unit 5 came at m-1 and was dropped. Its data word 0xB123 arrives at
       m and is taken as a command (write, unit 6, address 0x123), and
       every node downstream loses framing.
     - serious
     - ``ring_in_cmd`` and ``ring_out_cmd`` mark the command word. A node
       answers only a whole frame whose command word arrived after its
       reset ended, and forwards a lone data word unchanged. In reset it
       takes and forwards nothing, and the ring master retries unanswered
       frames.
     - ``test=ring_reset`` (reset in mid-frame, access right after it),
       ``test=ring``
   * - 7
     - The row ports accept a beat at the edges of a core reset.
     - The synchronized reset rises at edge E. ``left_tready``, a register,
       stays high until E+1. A beat completes at E+1 as the logic enters
       reset, and is lost. At release the credits are full and ``tready``
       rises within two cycles, while the shadow set returns 20 to 30 core
       cycles later. Rows are then encoded with reset values.
     - serious
     - A three-stage reset synchronizer. The ports close from its second
       stage, one cycle before the logic enters reset, and stay closed
       until the logic has left reset and the committed set has loaded.
     - ``test=core_reset`` (reset in mid-traffic, row offered in the first
       cycle after it)
   * - 8
     - B's 90 ps transition limit fails on every register that drives a
       macro pin.
     - A macro input is 5 fF. An SDFHx1 (RVT) at SS driving 5.76 fF has a
       97 ps rise transition, inside A's 120 ps and outside B's 90 ps. With
       all macro pins registered, about 1,440 macro inputs would need a
       resized or added cell in B, which uses about all of B's 1,500 moved
       instances before any hold fix.
     - serious
     - The registers that drive macro pins are sized for 90 ps in A. A's
       repair targets 100 ps, and A's final report counts the nets between
       90 and 120 ps. B swaps Vt first, then resizes in place, then adds
       buffers in whitespace.
     - ``signoff`` electrical check of ``mju_b`` (90 ps), A's count of
       nets between 90 and 120 ps
   * - 9
     - The 350 ps insertion cap is met only by an LVT tree.
     - An RVT tree of BUFx12 is 1.26 times slower than LVT at SS, about
       380 ps, and the corner entry adds about 80 um to the farthest sinks
       (35 to 40 ps). SLVT as the first threshold meets the cap but puts
       about 10,000 flops in SLVT and breaks the 25% cap.
     - serious
     - LVT first for flops and clock buffers, an M7 trunk with a
       non-default rule to the center of the sinks, clock gates of ICGx2 or
       larger, and insertion measured after the tree at SS and FF. An
       early macro clock is stated at FF too, where 40 ps of advance at SS
       shrinks to about 23 ps.
     - Insertion-delay script (planned), ``signoff`` clocks and timing
       checks at SS and FF
   * - 10
     - The macro rows do not fit their edges with pin channels.
     - Seven staging macros with 5 um channels span about 94 um, more than
       the west half of the south edge once the corner pins are there. The
       east edge would have held 160 um of macros on a 137 um edge.
     - minor
     - Left staging from the west end of the south edge, run buffer next
       to it, pair FIFO as a column at the south end of the east edge, right
       staging at the east end of the north edge, and the right pins on the
       west 47% of the north edge. Pins may sit in front of macros.
     - ``make place`` with ``scripts/check_floorplan``

The review also recomputed the following and found them sound: the core
size (about 178.5 um by 137.3 um), the pin counts per edge, the SRAM read
path (about 900 ps to spare), hold at macro inputs (about one HB1xp67 per
input), hold buffers for shift (2 to 3% of cell area), the cursor loop
(about 800 ps against 1,141 ps) and scan chains of about 600 flops.

Second review
=============

A second reading of the plan against the requirements raised five more
cases, numbered on from the first table. Each was given a directed test or
a timing check and run on the design as it stood. Case 11 needed a change
to the reset handshakes of ``mju_config_cdc`` and ``mju_ring_node``, and the
others none, because the plan's later fixes already covered them. The cases
are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 26 18

   * - No.
     - Case
     - Failing case claimed
     - Outcome
     - Why the design holds
     - Covered by
   * - 11
     - Toggle handshakes fail when only one domain is reset.
     - After one commit the request toggle is 1. A ring reset alone
       returns it to 0, which the core takes for a commit of the defaults.
       A core reset of four cycles can also hide the reload request from the
       10 ns ring clock.
     - fixed in the RTL
     - Every transfer is a four-phase handshake on levels that idle at 0,
       and neither reset changes a level that the other domain samples. A
       core reset leaves the core's acknowledgements as they are and raises
       the reload request, held until a set has loaded. The reload is an
       offer of the committed set like a commit's, but never sets the
       commit's pending bit. A ring reset withdraws an offer only after it
       has been high for a ring cycle, and the core takes nothing from the
       ring domain while ``ring_rst_n`` is low and for 63 core cycles after
       it rises (specification, section 10).
     - ``test=hazards`` (ring resets of 2 and 60 cycles after one and two
       commits, core resets of 2 and 4 cycles at eight ring phases), and
       the reset cases of ``test=core_reset`` and ``test=ring_reset``.
   * - 12
     - Output budgets leave out the clock insertion delay.
     - The 590 ps output delay counted from the edge at the ``clk`` pin
       leaves about 200 ps after a 350 ps insertion, and logic after the
       last register misses by about 320 ps.
     - already handled
     - Port budgets count from the mean clock arrival at the registers,
       which the constraints take from the built tree as a reference pin.
       Every ``pair_*`` output comes straight from a register.
     - ``signoff`` timing and clocks checks on the routed database (run
       r06: setup met at SS with +35.7 ps on the worst path, from
       ``pair_tready``; port registers within 39.3 ps of the mean)
   * - 13
     - Hold at the row inputs uses the whole hold-buffer allowance.
     - With a minimum input delay of 0 at the ``clk`` pin edge, each of 722
       inputs needs about 370 ps of delay, 900 um2 of buffers.
     - already handled
     - The minimum input delay counts from the same mean arrival, so an
       input needs only the skew of its register from the mean, plus hold
       and uncertainty.
     - ``signoff`` hold at SS, TT and FF, hold-buffer area script (run
       r06: 715 of 1,028 row inputs took a hold buffer, and all hold
       buffers together are 2.83% of cell area)
   * - 14
     - The tail of a new head arrives too late after consecutive advances.
     - A and B retire in cycles 0 and 1 and C ties in cycle 2, but C's tail
       is usable only in cycle 3, so the resolver compares an older tail.
     - already handled
     - The tail is read at the address of the next head in the queue and
       moves with its head (specification, section 8, merge cursor), so a
       head's tail is registered when it becomes the head.
     - ``test=hazards`` (1 to 4 advances before a tie on each side, tails
       chosen so that an older tail flips the result, 144 ties, pairs exact)
   * - 15
     - A ring reset in one unit causes a wrong write in the next.
     - Unit 4 loses D1 and C2 in its reset and forwards D2, and unit 5 takes
       C1 and D2 for a whole frame.
     - already handled
     - A node answers only a command and data word in consecutive ring
       cycles (interface, section 6). A node in reset forwards nothing, so
       a frame split by an upstream reset always reaches the next node with
       a gap and is not answered.
     - ``test=hazards`` (command, 1 to 6 idle cycles, lone data word; a
       second command in between; resets of the node in mid-frame)

Review of the reset handshakes
==============================

The repair of case 11 changes the handshakes of ``mju_config_cdc`` (the
offer of the held set, the reload, the snapshot and its clear), so the
plan's description of them was reviewed again, by a reviewer who had only
the requirements and the plan. The review came after the RTL change had
been written and before its layout was signed off. Every
finding was a rule or figure that the plan's text left wrong or open, and
each was corrected in the documents. None needed a change to the RTL. The
findings are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 14 30 8 26 18

   * - No.
     - Case
     - Failing case claimed
     - Severity
     - Fix
     - Covered by
   * - 16
     - A COMMIT during a core reset loads only after the first join.
     - The reload offer is open with the old set while a COMMIT is taken.
       The plan named no level by which the core learns of it, so the core
       opens on the old set.
     - serious
     - The plan now names the commit-pending level that crosses to the
       core, which keeps the row ports closed after a core reset until
       such a commit has loaded (specification, section 8).
     - ``test=core_reset`` (COMMIT during a reset of 500 cycles, joins on
       the new set)
   * - 17
     - A ring reset keeps its request levels but resets what they guard.
     - The plan said that neither reset shortens a level, so a snapshot
       request would outlive the ring reset and be copied while reads are
       open again.
     - serious
     - The plan now says that a ring reset withdraws the ring side's
       requests and that the core takes nothing from the ring side while
       ``ring_rst_n`` is low and for 63 core cycles after, so a withdrawn
       request is dropped (specification, section 8).
     - ``test=ring_reset`` (frames in ring cycle r+2 and a lost SNAPSHOT
       retried after the reset)
   * - 18
     - The reload time holds only without an open handshake.
     - A core reset just after a load, or a COMMIT during the reload, adds a
       round trip to the 25 to 60 core cycles given.
     - minor
     - The figure is given with its conditions, and the added round trip
       (interface, section 5).
     - ``test=core_reset`` (second reset after the ports open, reset after
       a commit loads)
   * - 19
     - A COMMIT just before a join ends may load one join later.
     - The offer reaches the core after the next join has opened, against
       "before the next join opens".
     - minor
     - The window in which the order is free, 2 ring cycles before the
       join ends, is given (interface, section 9).
     - ``test=ring`` (commit during a join)
   * - 20
     - The halves of a counter can straddle a core reset.
     - The low half is read from the old snapshot and the high half after
       the clear, as 0.
     - minor
     - The exception is stated (interface, section 9). No status bit was
       added, since the change adds no feature.
     - ``test=core_reset`` (counter reads during a core reset)
   * - 21
     - The power-up rule has no margin.
     - With ``ring_rst_n`` falling at the instant ``rst_n`` rises, the core's
       wait may start only in cycle r+2.
     - minor
     - The rule asks for ``ring_rst_n`` to fall at least one core cycle
       before ``rst_n`` rises (interface, section 5).
     - ``test=core_reset`` and ``test=ring_reset`` (power-up in both
       orders)
