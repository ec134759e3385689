####################
Nueces-MJU interface
####################

=======
1 Ports
=======

Nueces-MJU has two row ports and one pair port on ``clk``, a register ring
on ``ring_clk``, and the clock, reset and test pins. Every input is driven
by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. Budgets are the
external delays in the ``func`` mode, against the clock of the port. The
row ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 14 14 33

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``left_tdata``
     - 512
     - in
     - ``clk``
     - west
     - input 530 ps
     - Left row beat (section 2)
   * - ``left_tvalid``
     - 1
     - in
     - ``clk``
     - west
     - input 530 ps
     - Left beat valid
   * - ``left_tlast``
     - 1
     - in
     - ``clk``
     - west
     - input 530 ps
     - Last beat of the left relation
   * - ``left_tready``
     - 1
     - out
     - ``clk``
     - west
     - output 530 ps
     - Left beat accepted at this edge if ``left_tvalid`` is high
   * - ``right_tdata``
     - 512
     - in
     - ``clk``
     - north, west 47%
     - input 530 ps
     - Right row beat (section 2)
   * - ``right_tvalid``
     - 1
     - in
     - ``clk``
     - north, west 47%
     - input 530 ps
     - Right beat valid
   * - ``right_tlast``
     - 1
     - in
     - ``clk``
     - north, west 47%
     - input 530 ps
     - Last beat of the right relation
   * - ``right_tready``
     - 1
     - out
     - ``clk``
     - north, west 47%
     - output 530 ps
     - Right beat accepted at this edge if ``right_tvalid`` is high

The pair port is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 7 14 14 33

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``pair_tdata``
     - 64
     - out
     - ``clk``
     - east
     - output 590 ps
     - Pair of row IDs, or zero in an end beat (section 3)
   * - ``pair_tkeep``
     - 8
     - out
     - ``clk``
     - east
     - output 590 ps
     - 0xFF for a pair, 0x00 for an end beat
   * - ``pair_tvalid``
     - 1
     - out
     - ``clk``
     - east
     - output 590 ps
     - Beat valid
   * - ``pair_tlast``
     - 1
     - out
     - ``clk``
     - east
     - output 590 ps
     - 0 for a pair, 1 for an end beat
   * - ``pair_tready``
     - 1
     - in
     - ``clk``
     - east
     - input 590 ps
     - Beat taken at this edge if ``pair_tvalid`` is high

The ring ports are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 10 11 14 33

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``ring_in_valid``
     - 1
     - in
     - ``ring_clk``
     - south
     - input 4 ns
     - Word valid
   * - ``ring_in_cmd``
     - 1
     - in
     - ``ring_clk``
     - south
     - input 4 ns
     - Word is a command word
   * - ``ring_in_data``
     - 16
     - in
     - ``ring_clk``
     - south
     - input 4 ns
     - Command or data word (section 6)
   * - ``ring_id``
     - 3
     - in
     - ``ring_clk``
     - south
     - input 4 ns
     - Unit number of this copy, static while the ring runs
   * - ``ring_out_valid``
     - 1
     - out
     - ``ring_clk``
     - south
     - output 4 ns
     - Forwarded word valid
   * - ``ring_out_cmd``
     - 1
     - out
     - ``ring_clk``
     - south
     - output 4 ns
     - Forwarded word is a command word
   * - ``ring_out_data``
     - 16
     - out
     - ``ring_clk``
     - south
     - output 4 ns
     - Forwarded or answered word

The clock, reset and test pins are given in the following table. In
``func``, ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is not used.
In ``shift`` both are 1.

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 14 14 14 26

   * - Name
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     - none
     - south-west corner
     - none
     - Core clock, 1.176 ns in ``func``, 10 ns in ``shift``
   * - ``ring_clk``
     - 1
     - in
     - none
     - south
     - none
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - south
     - none
     - Core domain reset, active low
   * - ``ring_rst_n``
     - 1
     - in
     - asynchronous
     - south
     - none
     - Ring domain reset, active low
   * - ``scan_en``
     - 1
     - in
     - ``clk``, ``ring_clk``
     - south
     - 4 ns in ``shift``
     - Scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - 1
     - in
     - ``clk``, ``ring_clk``
     - south
     - 4 ns in ``shift``
     - Holds the synchronized resets inactive and the macro enables off
   * - ``scan_in``
     - 16
     - in
     - bits 0 to 14 ``clk``, bit 15 ``ring_clk``
     - south
     - 4 ns in ``shift``
     - Scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - bits 0 to 14 ``clk``, bit 15 ``ring_clk``
     - south
     - 4 ns in ``shift``
     - Scan chain outputs, inverted once per flop

===========
2 Row beats
===========

A row beat carries one row. The fields of ``left_tdata`` and
``right_tdata`` are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - Row ID
     - Copied into the pairs.
   * - [351:32]
     - Key area
     - 40 bytes. Key-area byte b is ``tdata[32+8b +: 8]``.
   * - [357:352]
     - Null flags
     - Bit 352+i set means column i is null. Flags of columns at or above
       the column count are ignored.
   * - [358]
     - End-only
     - The beat carries no row. Legal only with ``tlast``.
   * - [511:359]
     - Unused
     - Not read.

The configuration gives each column its offset in the key area of each
side. Integers, floats and dates are stored little-endian, with the least
significant byte at the offset. A string's first byte is at the offset. An
end-only beat is ignored apart from ``tlast``. The key encoding is given in
Nueces-MJU specification, section 4.

============
3 Pair beats
============

The pair port carries pairs and end beats. Their fields are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Field
     - Pair
     - End beat
   * - ``pair_tdata[31:0]``
     - Left row ID
     - 0
   * - ``pair_tdata[63:32]``
     - Right row ID
     - 0
   * - ``pair_tkeep``
     - 0xFF
     - 0x00
   * - ``pair_tlast``
     - 0
     - 1

Each join sends its pairs in left-row order, and for one left row in
right-row order, followed by one end beat. A join without pairs sends its
end beat alone.

==============
4 Stream rules
==============

The three streams follow AXI4-Stream. A beat is transferred at a rising
edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. The
following rules hold at the ports:

* A row source holds ``tvalid`` and the beat from the cycle it asserts
  ``tvalid`` until the transfer.
* ``left_tready`` and ``right_tready`` come from registers and do not
  depend on ``tvalid``. They may be low at any time.
* The unit holds ``pair_tvalid`` and the beat until the transfer, except at
  a core reset (section 5). ``pair_tvalid`` comes from a register and does
  not depend on ``pair_tready``.
* ``pair_tready`` may be low at any time. The unit then holds its beat, and
  once the pair FIFO is full it stops emitting. Rows are accepted until
  staging is full.
* A row port is closed while the unit is not enabled (CONTROL enable 0 in
  the loaded set) and until the first join has opened after a reset.

A join is framed at the ports as follows:

* Each side sends its rows and marks its last beat with ``tlast``. A side
  with no rows sends one end-only beat with ``tlast``.
* After the transfer of a beat with ``tlast``, the ``tready`` of that side
  is low from the next cycle until the join has ended and the next join has
  opened. The next join opens only after a pending commit has loaded.
* The two sides are independent within a join, and either may end first.
* The pair port sends all pairs of a join, then its end beat, then the
  pairs of the next join. Pairs leave as soon as they are found, and the
  end beat may leave after rows of the next join have been accepted.
* An end-only beat without ``tlast`` is a protocol error, and the result
  of its join is undefined.

=====================
5 Resets at the ports
=====================

Each reset pin goes through a three-stage synchronizer on the clock of its
domain, and a reset of one domain leaves the ports of the other domain as
they are.
``rst_n`` and ``ring_rst_n`` must be held low for at least two cycles of
that clock. The cycles below are counted from cycle a, the first cycle
after the edge at which the synchronizer takes the low level, and from
cycle r, the first cycle after the edge at which it takes the high level.
The behavior at the core ports is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Cycle
     - Synchronizer
     - Core ports
   * - a
     - first stage set
     - Unchanged. A beat can still be transferred at the end of cycle a.
   * - a+1
     - second stage set, ports closed
     - ``left_tready``, ``right_tready`` and ``pair_tvalid`` are low. No
       beat is transferred from here on.
   * - a+2 to r+1
     - third stage set, logic in reset
     - All three stay low.
   * - r+2
     - all stages clear, reset ends
     - All three stay low. The core's request for the last committed set,
       raised while the logic is in reset, is served from here on.
   * - After the reload
     - none
     - The row ports open if the enable of the set is 1. ``pair_tvalid``
       rises with the first pair of the new join.

A row beat transferred in cycle a or earlier belongs to the aborted join
and is discarded. A pair beat not transferred by the end of cycle a is
withdrawn, and the aborted join sends no end beat.

The reload is a round trip to the ring domain. The ring side copies the
last committed set (or the defaults, if nothing was committed since the
last ring reset) and offers it, the core loads it and acknowledges, and
the ring side ends the offer. The row ports open once the offer has ended
and no commit is pending, so every COMMIT taken before the ring side has
ended the offer is loaded before they open. With the ring domain running
at the functional clocks, ``left_tready`` and ``right_tready`` rise 25 to 60
core cycles after cycle r+2 (about 3 to 7 ring cycles) when no handshake
was open at the reset and no COMMIT is taken meanwhile, the shorter times
after a reset long enough for the offer to be made while the core is
still in reset. A handshake still open at the reset, or a COMMIT taken
during the reset or the reload, adds one more round trip of at most 7 ring
cycles, so the ports open at most 120 core cycles after r+2.

The behavior at the ring ports is given in the following table, in ring
cycles.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Cycle
     - Synchronizer
     - Ring ports
   * - a
     - first stage set
     - Unchanged.
   * - a+1 to r+1
     - ports closed, then logic in reset
     - ``ring_out_valid`` is 0 and input words are not taken. Words taken in
       cycles a-1 and a are lost, and a frame that loses a word is not
       complete at the ring master, which retries it.
   * - r+2
     - reset ends
     - The word on the input is taken, and a command word that arrives here
       starts a frame that is answered normally. STATUS reads 0x0000, and
       COMMIT and SNAPSHOT are taken.

A frame that is not complete at the ring master has no effect beyond the
register writes that the reset undoes, so a COMMIT or SNAPSHOT whose data
word was taken in cycle a-1 or a is not taken, and the master's retry acts
once.

The core waits for the ring domain. While ``ring_rst_n`` is low and for 63
core cycles after it rises, the core takes no offer and no snapshot
request from the ring side, because the ring side keeps its power-up values
until its own reset has acted. At power-up both pins must be pulsed, and
``ring_rst_n`` must fall at least one core cycle before ``rst_n`` rises.
The core then loads the defaults (enable 0) from any power-up state, and
the row ports stay closed until a COMMIT with enable 1.

===============
6 Register ring
===============

The accelerator's register ring passes through the ring master and the
eight units in turn. A ring word is 16 bits, with a valid bit and a
command bit beside it. A frame is a
command word (``cmd`` = 1) in ring cycle t followed by a data word
(``cmd`` = 0, valid) in cycle t+1. The fields of the command word are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - [15]
     - write
     - 1 for a write, 0 for a read.
   * - [14]
     - answered
     - Set by the node that answered the frame.
   * - [13:11]
     - unit
     - Unit number of the target, compared with ``ring_id``.
   * - [10:0]
     - address
     - Register address (section 7).

Every word on the input appears on the output 2 ring cycles later, changed
only as the answer rules below say. A cycle without a valid word is
forwarded as ``ring_out_valid`` = 0, ``ring_out_cmd`` = 0 and
``ring_out_data`` = 0. The two cycles let the node see the data word before
it sends the command word, whose answered bit depends on it.

A node answers a frame when all of the following hold:

* The command word and the data word arrive in consecutive cycles.
* The command word arrived after the node's ring reset had ended.
* The unit field equals ``ring_id``.
* The answered bit is 0.

The outcome for each kind of frame is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Frame
     - Forwarded as
   * - Write, answered here
     - The register is written with the data word. The command word leaves
       with the answered bit set, and the data word leaves unchanged.
   * - Read, answered here
     - The command word leaves with the answered bit set, and the data word
       is replaced with the register's value.
   * - Other unit, or answered bit already set
     - Both words unchanged.
   * - Command word without a data word after it
     - Unchanged and not answered.
   * - Data word without its command word
     - Unchanged.

An address with no register is still answered. A read of it returns 0 and
a write is ignored. Frames take effect in ring order, so a read returns the
value written by any earlier frame. The ring master retries a frame that
comes back unanswered, which is the case for a frame that met a ring reset
(section 5).

===========
7 Registers
===========

The registers are 16 bits wide. Bits not listed read 0 and ignore writes.
The register map is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 18 14 12 38

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CONTROL
     - RW
     - 0x0000
     - [0] enable
   * - 0x001
     - COLUMNS
     - RW
     - 0x0001
     - [2:0] column count, 1 to 6
   * - 0x002
     - COMMIT
     - W, reads 0
     - none
     - [0] write 1 to commit
   * - 0x003
     - STATUS
     - RO
     - 0x0000
     - [0] commit pending, [1] snapshot pending
   * - 0x004
     - SNAPSHOT
     - W, reads 0
     - none
     - [0] write 1 to take a snapshot, [1] with [0], clear the counters
   * - 0x010 + 2i
     - COLUMN_i (i = 0 to 5)
     - RW
     - 0x0000
     - [2:0] type, [7:4] width - 1, [8] descending, [9] nulls last
   * - 0x011 + 2i
     - OFFSET_i (i = 0 to 5)
     - RW
     - 0x0000
     - [5:0] left offset, [13:8] right offset, in bytes of the key area
   * - 0x020 + 2k
     - COUNTER_k low (k = 0 to 6)
     - RO
     - 0x0000
     - Snapshot of counter k, bits [15:0]
   * - 0x021 + 2k
     - COUNTER_k high (k = 0 to 6)
     - RO
     - 0x0000
     - Snapshot of counter k, bits [31:16]
   * - 0x02E
     - LONGEST_TIE
     - RO
     - 0x0000
     - [3:0] longest tie in core cycles, from the snapshot

CONTROL, COLUMNS, COLUMN_i and OFFSET_i are the live registers. They take
effect only through COMMIT and are loaded at the next join boundary
(Nueces-MJU specification, section 6). A COMMIT write while STATUS[0] is
set is ignored. A SNAPSHOT write while STATUS[1] is set is ignored.
STATUS[0] is set from the COMMIT write until the core has loaded that
commit, and clears at most 3 ring cycles after the load. STATUS[1] is set
from the SNAPSHOT write until the copy, and clears at most 3 ring cycles
after it. The reload after a core reset never sets STATUS[0].

The type codes of COLUMN_i are given in the following table. Other codes
give an undefined result.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Code
     - Type
   * - 0
     - Unsigned integer
   * - 1
     - Signed integer
   * - 2
     - Float (binary32 or binary64)
   * - 3
     - Date (signed days)
   * - 4
     - String

The legal widths of each type and the limits on column count, widths and
offsets are given in Nueces-MJU specification, section 4.

==========
8 Counters
==========

The counters run in the core domain and are read over the ring from a held
snapshot. They are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 20 22 50

   * - k
     - Address
     - Counter
     - Counts
   * - 0
     - 0x020, 0x021
     - Rows left
     - Rows accepted at the left port, end-only beats not included
   * - 1
     - 0x022, 0x023
     - Rows right
     - Rows accepted at the right port, end-only beats not included
   * - 2
     - 0x024, 0x025
     - Pairs
     - Pairs that leave the pair port, end beats not included
   * - 3
     - 0x026, 0x027
     - Ties
     - Prefix ties seen by the cursor
   * - 4
     - 0x028, 0x029
     - Dropped rows
     - Right rows beyond 512 in a group that a left row matches
   * - 5
     - 0x02A, 0x02B
     - Order errors
     - Rows of either side written with ``order_error``
   * - 6
     - 0x02C, 0x02D
     - Stall cycles
     - Core cycles with ``pair_tvalid`` high and ``pair_tready`` low

The counters are 32 bits and wrap at 2^32. LONGEST_TIE holds the largest
tie seen, counted from the cycle the cursor sees equal prefixes to the cycle
of the tie resolver's answer, both included. A wait for a free run-buffer
group or for the emitter after the answer is not counted.

A core reset clears the counters at once, and the snapshot after a
handshake with the ring side, which first blocks the snapshot reads. From
cycle a of the core reset a counter read returns the snapshot from before
the reset until at most 4 ring cycles after the core's cycle a+2, and 0 from
then until the next SNAPSHOT has been taken. A read never returns a mix of
the two. No event of the aborted join is counted after the reset, whatever
its cycle, so a SNAPSHOT taken after the reset and before the first event
of the next join reads 0 in every counter and in LONGEST_TIE. A ring reset
leaves the counters and the snapshot.

A SNAPSHOT write copies all counters and LONGEST_TIE into the snapshot in
one core cycle, and with bit 1 set also clears them in that cycle. STATUS[1]
is set from the write until the copy has been acknowledged. The snapshot
then stays unchanged until the next snapshot, so the low and high halves of
a counter always come from the same copy. A read of a snapshot register
while STATUS[1] is set returns 0.

A snapshot holds the live counters as they stand in the core cycle of the
copy. The cycle from which a live counter includes an event of cycle t is
given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Event in cycle t
     - Counter
     - Included from cycle
   * - Row accepted at a row port
     - Rows left, rows right
     - t+3
   * - Pair transferred at the pair port
     - Pairs
     - t+3
   * - Stall cycle
     - Stall cycles
     - t+3
   * - Row accepted and written with ``order_error``
     - Order errors
     - t+8, or t+10 for a key of more than three columns
   * - Answer of the tie resolver
     - Ties, LONGEST_TIE
     - t+3
   * - Row dropped by the cursor
     - Dropped rows
     - t+3

A tie or a dropped row has no fixed delay from the row ports, because the
cursor waits for the rows of both sides, for a free run-buffer group and for
the emitter.

=====================
9 Concurrent requests
=====================

The outcome wherever two requests meet on one address or resource is given
in the following table. Cycles are core cycles unless stated.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Staging write and read of one entry
     - The read comes no earlier than the cycle after the write. The write
       pointer advances at the edge at which the macro takes the write, and
       the cursor reads only entries below the write pointer.
   * - Pair FIFO write and read in one cycle
     - Writes and reads of the macros alternate cycles, and the register
       queues hold the pairs of the other cycle. A pair that arrives at an
       empty FIFO bypasses the macros.
   * - Run buffer fill and replay
     - They do not address one macro in one cycle, because a fill goes only
       to a free group. A group released in cycle t can be filled from cycle
       t+1.
   * - End beat and pair in one cycle
     - The pair port sends one beat a cycle. The end beat of a join follows
       its last pair and comes before the first pair of the next join.
   * - Beat with ``tlast`` and the next beat of the same side
     - The next beat is not accepted until the next join opens. It waits
       and is not lost.
   * - Ring write to a register the core is using
     - The write changes the live register only. The core keeps its shadow
       set until a commit is loaded at a join boundary.
   * - Commit during a join
     - The set is taken at the COMMIT write and loaded after the join ends,
       before the next join opens. For a COMMIT whose frame comes back in the
       last 2 ring cycles before the join ends the order is free: it is
       loaded before the next join or after it.
   * - Commit while a commit is pending
     - Ignored. The frame is still answered.
   * - Snapshot while a snapshot is pending
     - Ignored. The frame is still answered.
   * - Counter read while it counts
     - The read returns the snapshot, which counting does not change.
   * - Snapshot and a counted event in one cycle
     - The snapshot holds the count before the event, and the event is
       added to the live counter. With clear, the live counter restarts
       with that event counted, and LONGEST_TIE restarts with that tie.
   * - Reads of the low and high half of a counter
     - Both come from the same snapshot, in either order, unless a SNAPSHOT
       or a core reset comes between them. Across a core reset one half can
       be from the old snapshot and the other 0.
   * - Ring frame arriving during a ring reset
     - Lost and not forwarded. A frame whose command word arrived before
       the reset ended is not answered. Its data word, if it arrives after
       the end, is forwarded unchanged.
   * - Ring frame in the first ring cycle after a ring reset ends
     - Answered normally. STATUS reads 0x0000, the counter registers return
       the kept snapshot, and a COMMIT or SNAPSHOT is taken.
   * - COMMIT or SNAPSHOT whose data word is taken in ring cycle a-1 or a
     - Not taken. The frame does not come back whole, and the master's retry
       acts once.
   * - Commit or snapshot pending when a ring reset asserts
     - The pending bit clears. The request is completed or dropped, and a
       commit is not loaded in part.
   * - Ring reset during the reload after a core reset
     - The core loads the set offered before the ring reset, or else the
       defaults after it, since the ring reset leaves nothing committed.
   * - Row offered in the cycle the core reset asserts
     - ``tready`` falls from the synchronizer's second stage (cycle a+1 of
       section 5). A beat accepted before that belongs to the aborted join
       and is discarded.
   * - Row offered in the first cycle after the core reset ends
     - Not accepted until the committed set has loaded and the join has
       opened. The beat waits and is not lost.
   * - Pair offered when the core reset asserts
     - Withdrawn from cycle a+1. The aborted join has no end beat.
   * - Commit pending when the core reset asserts
     - The set of that commit is loaded after the reset, before the row
       ports open, and STATUS[0] clears at most 3 ring cycles after the
       load.
   * - COMMIT written during a core reset
     - Taken, as at any time when STATUS[0] is clear. The reload after the
       reset loads it.
   * - COMMIT written during the reload after a core reset
     - Taken. It is loaded before the row ports open if the ring side takes
       it before it has ended the reload's offer (section 5), and otherwise
       at the end of the first join.
   * - Core reset during the reload or during the load of a commit
     - The handshake in progress completes. An offer that the core has not
       yet loaded is loaded after the reset, and otherwise the core reloads
       in a round trip of its own. STATUS is not affected by the reload.
   * - Snapshot pending when the core reset asserts, or SNAPSHOT written
       during a core reset
     - The copy is taken after the reset, once the snapshot has been
       cleared, and holds the counts from the end of the reset. STATUS[1]
       clears at most 3 ring cycles after the copy.
   * - Counter read during a core reset
     - Returns the snapshot from before the reset or 0 (section 8), never a
       mix of the two.
   * - Core reset and ring reset together
     - The core waits for the ring domain (section 5), loads the defaults
       (enable 0) and keeps the row ports closed until a commit with enable
       1.
