########################
Nueces-MJU specification
########################

========
1 Design
========

Nueces-MJU is the merge-join unit of the analytics accelerator, which
carries eight of them. It receives two relations, the left and the right,
as streams of rows sorted on the same composite key, and sends the row-ID
pairs of their inner equi-join. A key has up to six columns (integers,
binary32 and binary64 floats, dates and strings), 40 bytes in all, and each
column has its own type, sort direction and null order.

The block is implemented flat in ASAP7 with about 72,500 standard cells
(the first estimate was about 50,000) and 20 SRAM macros, and is signed off at 850 MHz at SS (0.63 V, 100 C).
Revision A is signed off first. Revision B is a timing ECO on A's routed
database that meets tighter hold and transition limits with the same RTL.
The top module and the sign-off level of revision A are named ``mju``, and
revision B is signed off as ``mju_b``.

In normal operation the key columns are written over the accelerator's
16-bit register ring and committed. The core loads the committed set and
opens a join. On each side a normalizer turns the key of each row into a
48-byte string that orders as an unsigned number, and writes its first
16 bytes (the prefix) with the row ID and its last 32 bytes (the tail) into
that side's staging SRAMs. Each cycle the merge cursor compares the two
head prefixes and advances the side with the smaller one. Equal prefixes
are passed to the tie resolver, which compares the tails. When the full
keys match, the right side's group of equal rows is copied into the run
buffer, and the emitter replays the group once for each left row with that
key, sending one pair a cycle through the pair FIFO. Each relation ends
with ``tlast``. When both have ended, the join is closed with an end beat
on the pair port and the next join opens.

=======
2 Ports
=======

The ports are grouped into the interfaces in the following table. Widths,
budgets and the meaning of each port are given in Nueces-MJU interface,
section 1.

.. list-table::
   :header-rows: 1
   :widths: 16 44 8 12 20

   * - Interface
     - Ports
     - Dir
     - Clock
     - Edge
   * - Left rows
     - ``left_tdata[511:0]``, ``left_tvalid``, ``left_tlast``,
       ``left_tready``
     - in, out
     - ``clk``
     - west
   * - Right rows
     - ``right_tdata[511:0]``, ``right_tvalid``, ``right_tlast``,
       ``right_tready``
     - in, out
     - ``clk``
     - north, west 47%
   * - Pairs
     - ``pair_tdata[63:0]``, ``pair_tkeep[7:0]``, ``pair_tvalid``,
       ``pair_tlast``, ``pair_tready``
     - out, in
     - ``clk``
     - east
   * - Register ring
     - ``ring_in_valid``, ``ring_in_cmd``, ``ring_in_data[15:0]``,
       ``ring_id[2:0]``, ``ring_out_valid``, ``ring_out_cmd``,
       ``ring_out_data[15:0]``
     - in, out
     - ``ring_clk``
     - south
   * - Clocks and resets
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - in
     - none
     - south, ``clk`` at the south-west corner
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``clk``, ``ring_clk``
     - south

================
3 Join semantics
================

The unit computes the inner equi-join of the two relations on the full
48-byte normalized key of section 4. For each left row, in input order,
the output holds one pair (left row ID, right row ID) for each right row
with an equal key, in right-row order. Pairs therefore leave in left-row
order, and for one left row in right-row order. The Python reference model
of the project implements this section and section 4.

A row with a null in any configured column does not match, not even a row of
the other side that is null in the same columns. Nulls still take part in
the sort order through their marker byte (section 4).

A group of right rows with equal keys holds at most 512 rows. Rows 513 and
later of a group that a left row matches are dropped and counted in the
dropped-rows counter, and each matching left row is paired with the first
512 rows only. The join
then continues normally. A nonzero dropped-rows count is the overflow
status. There is no separate status bit.

The input must be sorted in ascending order of the encoded key. A row whose
key is below the previous row of its side in the same join is flagged
``order_error`` and counted. Unsorted input does not stop the unit, and
the join still ends with its end beat, but its pairs are undefined.

The cursor holds one head row per side. Each cycle it takes the first
action in the following table that applies.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Condition
     - Action
   * - Both sides have consumed their last entry
     - The join ends, and the end job goes to the emitter.
   * - One side has consumed its last entry
     - The rows of the other side are retired, one a cycle, up to its last
       entry.
   * - A head is an end-only entry
     - That entry is retired and its side is done.
   * - Prefix of left head below prefix of right head
     - Advance left.
   * - Prefix of left head above prefix of right head
     - Advance right.
   * - Equal prefixes (a tie)
     - The tie resolver compares the tails. Left below right advances left,
       left above right advances right.
   * - Equal keys, row has a null
     - Advance left. No pair is made.
   * - Equal keys, no null
     - A match. The group is filled and replayed as described below.

On a match, the right head's ID and the IDs of the following right rows are
written into a free group of the run buffer, one a cycle, for as long as the
next right row is flagged ``same_key``. The cursor then sends one emitter
job for the left head and one more for each following left row flagged
``same_key``, one a cycle. The merge continues with the next left row and
the next right row. A side whose row flagged ``last`` has been consumed is
done. The cursor waits while a head that it needs has not yet arrived, while
no run buffer group is free for a match, and while the emitter cannot take a
job.

==============
4 Key encoding
==============

The key of a row is normalized into 48 bytes, K[0] to K[47], that compare as
an unsigned number with K[0] most significant. Columns 0 to count-1 are
packed in order, and column i starts at byte P(i), the sum of
(1 + width) over the columns before it. A column is one marker byte
followed by ``width`` data bytes. The bytes after the last column are
zero up to byte 47. Six markers and at most 40 data bytes take 46 bytes,
which leaves two bytes spare.

The marker byte is 0x01 for a present value. A null value gets 0x00 when
nulls sort first and 0x02 when nulls sort last, and all of its data bytes
are 0x00. The null order therefore holds in both directions.

The data bytes depend on the column type as shown in the following table.
The type codes are given in Nueces-MJU interface, section 7. Integers,
floats and dates are read little-endian from the key area and written
big-endian. Key-area byte offset+width-1 becomes the first data byte.
Strings are copied in key-area order.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Type
     - Width
     - Data bytes
   * - Unsigned integer
     - 1 to 8
     - The value, big-endian.
   * - Signed integer
     - 1 to 8
     - The value, big-endian, with the sign bit of the width inverted.
   * - Float
     - 4 or 8
     - -0 is replaced by +0 and any NaN by the canonical NaN (0x7FC00000
       or 0x7FF8000000000000). A negative value then has all bits inverted,
       and a positive value has its sign bit inverted.
   * - Date
     - 4
     - Signed days, encoded as a signed integer.
   * - String
     - 1 to 16
     - The stored bytes in order. Padding is the sender's and is compared
       as stored.

A descending column has all data bytes of a present value inverted. The
marker and the zero data bytes of a null are not inverted.

The prefix is K[0] to K[15], held as a 128-bit vector with K[0] in bits
[127:120]. The tail is K[16] to K[47], held as a 256-bit vector with K[16]
in bits [255:248]. An unsigned compare of the prefix followed by the tail
gives the key order.

Worked examples of one column are given in the following table, as the
key-area bytes in the order they arrive and the bytes of the normalized
column (marker first).

.. list-table::
   :header-rows: 1
   :widths: 36 30 34

   * - Column and value
     - Key-area bytes
     - Normalized bytes
   * - Signed int32, -1, ascending
     - FF FF FF FF
     - 01 7F FF FF FF
   * - Signed int32, 0, ascending
     - 00 00 00 00
     - 01 80 00 00 00
   * - Signed int32, 258, ascending
     - 02 01 00 00
     - 01 80 00 01 02
   * - Signed int32, -1, descending
     - FF FF FF FF
     - 01 80 00 00 00
   * - Signed int32, 0, descending
     - 00 00 00 00
     - 01 7F FF FF FF
   * - Unsigned int16, 0x1234
     - 34 12
     - 01 12 34
   * - Binary32, -0.0
     - 00 00 00 80
     - 01 80 00 00 00
   * - Binary32, +0.0
     - 00 00 00 00
     - 01 80 00 00 00
   * - Binary32, -1.0
     - 00 00 80 BF
     - 01 40 7F FF FF
   * - Binary32, 1.0
     - 00 00 80 3F
     - 01 BF 80 00 00
   * - Binary32, +inf
     - 00 00 80 7F
     - 01 FF 80 00 00
   * - Binary32, NaN 0xFFC00001
     - 01 00 C0 FF
     - 01 FF C0 00 00
   * - Binary32, NaN, descending
     - 00 00 C0 7F
     - 01 00 3F FF FF
   * - Binary64, -2.5
     - 00 00 00 00 00 00 04 C0
     - 01 3F FB FF FF FF FF FF FF
   * - Date, 19000 days
     - 38 4A 00 00
     - 01 80 00 4A 38
   * - String, width 3, "ab" and a zero
     - 61 62 00
     - 01 61 62 00
   * - String, width 3, "ab" and a zero, descending
     - 61 62 00
     - 01 9E 9D FF
   * - Width 4, null, nulls first
     - any
     - 00 00 00 00 00
   * - Width 4, null, nulls last, descending
     - any
     - 02 00 00 00 00

As an example of packing, a key of a signed int32, a 3-byte string and a
descending binary32 places the markers at bytes 0, 5 and 9. The key ends
at byte 13 and bytes 14 to 47 are zero. The tail of such keys is all
zeros, and a prefix tie between them is a full match.

The configuration must stay within the following rules, or the result is
undefined. The column count is 1 to 6. Each type has a width from the
table above. The widths add up to at most 40. Each column's offset plus
its width is at most 40 on both sides. The type, width and offset rules
bind columns 0 to count-1, and COLUMN_i and OFFSET_i of the other columns
are ignored.

====================================
5 Stream framing and join boundaries
====================================

A row occupies one beat. A relation ends with ``tlast``, on its last row or
on an end-only beat. An end-only beat has ``tdata[358]`` set, carries no
row, and is legal only with ``tlast``. It lets a side send an empty
relation. It passes staging as an entry flagged ``end`` and ``last``. An
end-only beat without ``tlast`` is a protocol error with undefined result.

A join ends when the cursor has consumed the last entry of both sides. Every
join, with or without pairs, then sends one end beat on the pair port
(``pair_tkeep`` = 0, ``pair_tlast`` = 1) after all of its pairs and before
any pair of the next join. Pairs are not held back for the end of their
join. The bit formats are given in Nueces-MJU interface, sections 2 and 3.

A side is closed from the beat that carries its ``tlast`` until the join
has ended and the configuration for the next join is loaded. Its ``tready``
is low during that time, which keeps the rows of two joins apart in
staging. The compare with the previous row restarts after ``tlast``, and
the first row of a join is not flagged ``same_key`` or ``order_error``.

The core is CLOSED after a reset and after the end of each join, and OPEN
while a join accepts rows. In CLOSED a pending commit is loaded into both
normalizers in one cycle. If the enable of the loaded set is 1, the core
then goes OPEN with a ``join_start`` pulse, and both sides open. If it is 0,
the core stays CLOSED and both ``tready`` stay low.

==========================
6 Configuration and commit
==========================

The configuration set holds the enable, the column count and, for each
column, its type, width, direction, null order and the key-area offset on
each side. It is written into live registers in the ring domain. The live
registers have no effect on the core until they are committed.

A write of 1 to COMMIT copies the live registers into the committed set
and marks the commit as pending. The ring side then copies the committed
set into a held set and offers it to the core. The held set stays
unchanged while the offer is open, to avoid a load of a set half written.
The core takes the held set at the next join boundary and loads it into
the shadow registers of both normalizers in one cycle. A status bit shows
the commit as pending from the COMMIT write until at most 3 ring cycles
after the load. A COMMIT write while a commit is pending is ignored, and
any other COMMIT is taken, also during a core reset and the reload after
it. Register addresses and fields are given in Nueces-MJU interface,
section 7.

A join runs from start to end on one shadow set. Writes to the live
registers during a join, and a commit during a join, change nothing until
that join has ended. The set is loaded in CLOSED before the next join
opens. With the enable at 1 and no commit pending, joins follow each other
on the same shadow set.

After a core reset the core requests a reload, and the ring side offers
the last commit taken. The core loads it, and the row ports open only once
the offer has ended and no commit is pending, so a commit taken during the
reset or the reload is loaded first. The reload never shows as a pending
commit. After a ring reset the reload offers the register defaults (enable
0) until the next commit.

============
7 Throughput
============

The throughput targets are given in the following table. The workload run
of the testbench (``test=workload``) prints each figure as a line
``FIGURE name value``, and its activity gives the power figures.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Figure
     - Target
     - Design
     - Measured at the ports
   * - ``rows_per_cycle``
     - at least 1.0
     - 1.0
     - Beats accepted on both row ports together, divided by the cycles of
       a window of at least 4,096 cycles. The key has at most ``LANES``
       columns, no two rows share a prefix, the keys of the two sides
       interleave, both
       ``tvalid`` are held high, ``pair_tready`` is high, and the window
       starts after both ``tready`` have first fallen. Both staging buffers
       are then full, and the ports accept what the cursor retires. The
       figure is the long-run rate. When the keys of the two sides
       alternate, the ports accept 10 rows in every 10 cycles in bursts
       (none in four cycles, one in two, two in four), and a window can
       hold up to 4 rows fewer than its cycles (16,380 in 16,384).
   * - ``pairs_per_cycle``
     - at least 1.0
     - 1.0
     - Pairs of one long cross product (at least 64 left rows against 512
       right rows of one key) that leave the pair port, divided by the
       cycles from its first pair to its last pair inclusive, with
       ``pair_tready`` high.
   * - ``tie_cycles``
     - at most 5
     - 3
     - The LONGEST_TIE register, read over the ring after a snapshot, for a
       workload with prefix ties whose tails differ and a tie right after an
       advance.

A tie is counted from the cycle in which the cursor sees equal prefixes to
the cycle of the tie resolver's answer, both included. A wait for a free
run-buffer group or for the emitter after the answer is not counted. A row
of c columns enters in ceil(c/``LANES``) cycles. A key wider than ``LANES``
columns therefore lowers the row rate of its side.

=====================
8 Units and data flow
=====================

The RTL has one module per file. The units are listed in the following
table in the order of the data flow.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Module
     - Copies
     - Function
   * - ``mju_stream_in``
     - 2
     - Register slice at the row pins, two-entry skid buffer, port closing
   * - ``mju_normalizer``
     - 2
     - Column lanes, key packing, previous-key compare, staging write
   * - ``mju_norm_lane``
     - 2 x ``LANES``
     - One column a cycle: byte extract, type encoding, direction, marker
   * - ``mju_staging``
     - 2
     - Seven two-port macros of 128 entries, write pointer, credits
   * - ``mju_cursor``
     - 1
     - Head queues, prefix compare, advance decision, group control
   * - ``mju_tie_resolver``
     - 1
     - Full compare of the two head tails in two stages
   * - ``mju_run_buffer``
     - 1
     - Two groups of 512 right row IDs, filled and replayed in turn
   * - ``mju_emitter``
     - 1
     - Job queue, one replay of a group for each job, one pair a cycle
   * - ``mju_pair_fifo``
     - 1
     - 512 pairs in two single-port macros, end-beat queue, pair port
   * - ``mju_counters``
     - 1
     - Seven event counters, longest tie, snapshot registers
   * - ``mju_ring_node``
     - 1
     - Ring protocol and register file in the ring domain
   * - ``mju_config_cdc``
     - 1
     - Commit, reload and snapshot handshakes between the two domains
   * - ``mju_ram_*``, ``mju_clock_gate``, ``mju_sync``, ``mju_reset_sync``
     - as used
     - Wrappers for macros, clock gates, synchronizers and reset
       synchronizers

Stream input
------------

``mju_stream_in`` registers each beat at the pins and holds it in a
two-entry skid buffer until the normalizer has taken the last pass of the
row. ``tready`` comes from a register, gated only by the reset
synchronizer's port close. It is high while the core is OPEN, the side has
not accepted its ``tlast`` beat in this join, and staging has credit. A
side closes when it accepts its ``tlast`` beat and opens again on
``join_start``.

Normalizer
----------

``LANES`` is a parameter of ``mju``. It was planned at 4 and is set to 3,
the value whose trial synthesis came nearest the planned 50,000 cells
(section 17). Each lane encodes one column a
cycle, and a row of c columns takes ceil(c/``LANES``) passes. The normalizer
packs the columns at positions computed once from its shadow set, compares
the key with the previous row of its side, and writes a staging entry with
five flags. The pipeline depth is free, and each stage closes at 1.176 ns
at SS. A clock gate holds the pipeline registers while no row or load is in
progress.

The flags of a staging entry are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Bit
     - Flag
     - Set when
   * - 0
     - ``same_key``
     - The 48-byte key equals that of the previous row of this side in
       this join.
   * - 1
     - ``has_null``
     - A configured column of the row is null.
   * - 2
     - ``order_error``
     - The key is below that of the previous row of this side in this join.
   * - 3
     - ``last``
     - The entry is the last of its relation.
   * - 4
     - ``end``
     - The entry is an end-only beat. It also has ``last``, its other flags
       are 0 and its key and ID are not used.

Staging
-------

Each side stores an entry as seven 64-bit words at one address of seven
``fakeregfile_128x64`` macros. The words are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Word
     - Content
   * - 0
     - ``prefix[127:64]``
   * - 1
     - ``prefix[63:0]``
   * - 2
     - 27 zero bits, ``flags[4:0]``, ``row_id[31:0]``
   * - 3 to 6
     - ``tail[255:192]``, ``tail[191:128]``, ``tail[127:64]``,
       ``tail[63:0]``

The 128 entries are used in a circle. The write pointer has seven index
bits and a wrap bit, and entries from the read pointer up to the write
pointer are readable. The write pointer advances at the edge at which the
macro captures the write. An entry is therefore read no earlier than the
cycle after its write. An entry is counted as used from the cycle its beat
is accepted at the port until the cursor retires it. ``tready`` follows
these credits, and no beat is accepted without an entry.

Merge cursor
------------

The cursor holds the critical loop. Each side has a queue of about four
registered heads, deep enough to advance once a cycle while both the SRAM
address and the read data are registered. Each cycle the cursor compares
the two head prefixes as 128-bit unsigned numbers, decides between advance
left, advance right, tie and wait, and selects the next heads and read
addresses. Only registered bits enter the loop (credits, tie result, group
state and the emitter's ``job_ready``), and the loop is not clock gated.

A staging read has a fixed latency. The address register is loaded at edge
t, the macro samples it at edge t+1 and the cursor captures the data at edge
t+2. The tail is read at the same address as the prefix and moves with its
entry through the queue. A new head's tail is thus already in a register in
the cycle it becomes the head. The cursor sends a ``retire`` pulse to
staging for each entry it consumes.

Tie resolver
------------

On a prefix tie the cursor pulses ``tie_start`` in cycle t and holds both
head tails stable. The resolver compares the two 256-bit tails in two
stages and answers with ``less`` and ``equal`` in cycle t+2, where the
cursor acts. A tie therefore takes 3 cycles against the 5 allowed.

Run buffer and emitter
----------------------

The run buffer holds two groups of 512 right row IDs in four
``fakeram7_256x32`` macros. Entry i of group g is in macro 2g + i[8] at
address i[7:0]. The cursor fills only a free group, one ID a cycle, and a
fill and a replay do not meet on one macro. A group is busy from the start
of its fill until the emitter releases it after the last pair of the last
job that uses it. While one group is replayed, the other can be filled.
Fill and replay requests are registered before the macro pins, and a replay
read has a fixed latency.

A job holds the left row ID, the group, the group size (1 to 512) and a
release mark on the last job of a group. An end job closes the join. The
emitter queues at least four jobs and replays the group once for each, one
pair a cycle, with no gap between consecutive jobs. It holds 512 pair
credits and four end credits against the pair FIFO, and pushes a pair only
with a credit.

Pair FIFO
---------

The two ``fakeram_256x64`` macros are used as one 128-bit word that holds
two pairs. Writes and reads alternate cycles, and small register queues on
both sides keep one pair a cycle flowing in and out. An empty FIFO is
bypassed. A lone pair is written to one macro alone, which is possible
because each macro has separate enables, and it does not wait for a
partner. The FIFO holds
512 pairs in all, counting its register queues.

End beats are not stored in the macros. A register queue of four entries
holds the pair count of each join, and the output stage sends a join's end
beat once that many of its pairs have left. ``pair_tvalid`` comes from a
register, gated only by the reset synchronizer's port close.

Counters
--------

The counters count events in the core domain. A snapshot request copies
all of them into held registers in one cycle, optionally clearing them in
the same cycle, and the ring reads the held copy. The counters are listed
in Nueces-MJU interface, section 8.

Ring node and configuration crossing
------------------------------------

``mju_ring_node`` runs on ``ring_clk``. It forwards the ring words, answers
frames addressed to its ``ring_id``, and holds the live registers behind a
clock gate enabled on writes. ``mju_config_cdc`` holds the committed set
and carries four-phase handshakes between the domains: the offer of the
held set (ring to core and back), which answers both a commit and the
core's reload request after a core reset, the snapshot request (ring to
core and back), and the clear of the snapshot after a core reset (core to
ring and back). Each uses a request and an acknowledge level through a
two-stage ``mju_sync``. A commit-pending level also crosses to the core,
which keeps the row ports closed after a core reset until a commit taken
meanwhile has loaded, and ``ring_rst_n`` enters the core through a
three-stage synchronizer of its own, from which the core ignores the ring
side's levels until 63 core cycles after the pin has risen. A core reset
changes no level that the ring side samples. A ring reset withdraws the
ring side's requests after they have been high for at least one ring
cycle, and a request that the core has not taken by then is dropped. The
held set, the clear bit and the snapshot registers are not synchronized. The held set and the clear bit are written only while their
handshake is idle and are sampled only after the synchronized request has
arrived. The snapshot registers change only while the ring side blocks
their reads, during a snapshot and during the clear.

==========
9 Memories
==========

The 20 macros are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 24 8 10 24

   * - Use
     - Macro
     - Count
     - Ports
     - Size (um)
   * - Left staging, prefix, ID and flags
     - ``fakeregfile_128x64``
     - 3
     - 1R1W
     - 8.36 x 33.6
   * - Left staging, tail
     - ``fakeregfile_128x64``
     - 4
     - 1R1W
     - 8.36 x 33.6
   * - Right staging, prefix, ID and flags
     - ``fakeregfile_128x64``
     - 3
     - 1R1W
     - 8.36 x 33.6
   * - Right staging, tail
     - ``fakeregfile_128x64``
     - 4
     - 1R1W
     - 8.36 x 33.6
   * - Run buffer, two groups
     - ``fakeram7_256x32``
     - 4
     - 1RW
     - 8.36 x 42.0
   * - Pair FIFO
     - ``fakeram_256x64``
     - 2
     - 1RW
     - 16.72 x 42.0

Each macro stands behind a wrapper (``mju_ram_128x64``, ``mju_ram_256x32``,
``mju_ram_256x64``) with its own simulation model, because the kit's models
have wrong ports or are empty. Reads are synchronous, with 218 ps from the
clock to data. Setup and hold at the inputs are 50 ps. All pins are on the
west edge of the macro on M4. The write masks are tied high in the wrappers.
The data and address inputs are driven from registers and the read outputs
are captured by registers, with no logic between. The enables pass one gate
that holds them off while ``test_mode`` is 1.

The macro views are typical only. The macros carry a 10% derate, and any
figure that rests on their timing or power is an estimate. This
covers the read path budget of section 14 and the power and IR figures of
section 15.

======================
10 Reset of one domain
======================

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Either
may be asserted while the other domain runs. Each is asserted
asynchronously at its pin and must stay low for at least two cycles of its
domain's clock. It passes a three-stage reset synchronizer in its own
domain, and the registers are reset synchronously. The ports of a domain
close from the synchronizer's second stage, one cycle before its logic
enters reset, and open only after the logic has left it. The cycle timing
at the ports is given in Nueces-MJU interface, section 5.

A core reset alone has the following effects:

* The current join is aborted. It gets no end beat, and the pairs and rows
  it held are discarded.
* Staging, run buffer and pair FIFO are emptied, and the counters are
  cleared. The snapshot is cleared once the ring side has blocked its
  reads, so a counter read returns either the snapshot from before the
  reset or 0.
* ``left_tready``, ``right_tready`` and ``pair_tvalid`` are held low.
* After the reset, the core requests the last committed set from the ring
  domain and loads it. The row ports stay closed until it has loaded and
  the ring side has ended its offer, and open only if its enable is 1.
* The ring node and its registers are not affected, and ring frames are
  answered throughout. A COMMIT or SNAPSHOT during the reset is taken and
  acted on after it. A handshake that was open when the reset asserted
  completes, since the reset changes no level that the ring side samples.

A ring reset alone has the following effects:

* The live registers return to their defaults, and nothing is committed,
  so a later reload offers the defaults. The commit and snapshot pending
  bits are cleared.
* From the synchronizer's second stage to the end of the reset the node
  accepts and forwards nothing. Frames in flight through the node are lost,
  and the ring master retries unanswered frames.
* The core keeps its shadow set, finishes the current join, and goes on
  with further joins on the same set until the next commit. The counters
  and their snapshot are kept.

A commit or snapshot is pending from the cycle after its frame has come
back whole. One whose data word was taken in the cycle at which the
synchronizer takes the low level, or in the cycle before, does not come
back whole and is not taken. A commit or snapshot that is pending when the
ring reset asserts may be completed or dropped, and a commit is not loaded
in part. After a ring reset the configuration must be written and committed
again.

The ring side keeps its power-up values until its reset has acted, so the
core takes nothing from it while ``ring_rst_n`` is low and for 63 core
cycles after it rises. At power-up both resets must be pulsed, with
``ring_rst_n`` falling at least one core cycle before ``rst_n`` rises. The core then loads the
defaults and keeps the row ports closed until a commit with enable 1.

=========================
11 Clocks, modes and scan
=========================

The clocks in each mode are given in the following table. The two clocks
are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Port
     - ``func``
     - ``shift``
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)

The mode ``func`` holds ``scan_en`` and ``test_mode`` at 0, and ``shift``
holds both at 1. Setup uncertainty is 35 ps on every clock in both modes.
Hold uncertainty is 5 ps in revision A and 10 ps in revision B. In
``shift``, ``test_mode`` holds both synchronized resets inactive and the
macro enables off.

Scan is full, with muxed scan flops of the SDFH family. Their only output
is QN and each flop inverts. A chain with an odd number of flops therefore
delivers its input inverted. The chains are inserted and stitched by the
flow's own odb script, because ``scan_replace`` fails on ASAP7. There are
16 chains. Chains 0 to 14 run on ``clk`` and chain 15 on ``ring_clk``. No
chain mixes the clocks or ends on the first stage of a synchronizer. The
scan ports stand in the RTL, with ``scan_out`` tied low until insertion.

Clock gates are the kit's ICG cells (``ICGx2_ASAP7_75t_L`` or larger)
behind ``mju_clock_gate``, with their test enable on ``scan_en`` so that
gated flops shift. They gate the following register groups:

* the normalizer pipeline,
* the staging write registers,
* the run buffer request registers and the emitter,
* the counters,
* the ring register file.

The cursor loop is not gated.

============
12 Floorplan
============

The outline is a rectangle 1.3 times as wide as it is tall, at 54%
utilization (cells and macros over the core area) at the floorplan. It was
computed from the synthesis of section 17 and fixed at RTL freeze as the
slot that the accelerator reserves: a core of 197.1 um by 151.2 um in a die
of 201.42 um by 155.52 um. The floorplan stage keeps it for every netlist
and reports the utilization, 54.28% for the netlist with the repaired
reset handshakes.

The macros are placed by the data flow. Each stream of rows enters at its own
edge, is normalized next to its pins, and is written into a staging row
near the cursor. The cursor, tie resolver and emitter sit in the east
center between the read sides of the two staging rows, and the pairs leave
on the east edge. The placement is shown in the following sketch (north
up, not to scale, coordinates in um).

::

    151.2 +--[ right_* pins ]--+---------------------------------------+
          |                    | right staging, 7 macros               |
          |  right stream      +---------------------------------------+ 117.6
          |  registers and                                             |
          |  normalizer               cursor, tie resolver             | pair_*
          |                                                            | pins
          |  left stream                                  +------------+ 84.0
    left_*|  registers and            emitter             | pair FIFO, |
    pins  |  normalizer                                   | 2 macros   |
          |  ring node                                    |            |
          +-------------------------+----------------+    |            |
          | left staging, 7 macros  | run buffer,    |    |            |
          |                         | 4 macros       |    |            |
      0.0 +-clk-[ ring_*, scan_* ]--+----------------+----+------------+
          0                         93.5             147.0             197.1

The macro rows are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 16 30 30

   * - Row
     - Edge
     - Extent along the edge
     - Depth from the edge
   * - Left staging, 7 macros
     - south
     - x 0 to 93.5 um, from the west end
     - 33.6 um
   * - Run buffer, 4 macros
     - south
     - x 93.5 to 147.0 um
     - 42.0 um
   * - Pair FIFO, 2 macros
     - east
     - y 0 to 86.2 um, a column of two at the south end
     - 21.7 um with its channel
   * - Right staging, 7 macros
     - north
     - x 103.6 to 197.1 um, at the east end
     - 33.6 um

The macros keep orientation R0 or MY. Their M4 pin edge then stays vertical
and faces the logic that drives it. They sit flush with the core edge, so
that no short row is left without its taps. Each pin edge has a channel of
about 5 um for pin access, pin registers and hold buffers.

Pins are placed as follows. The left stream is on the west edge and the
right stream on the west 47% of the north edge, clear of the right staging
row. The pairs are on the east edge, in the 31.4 um gap between the FIFO
column and the right staging row or in front of the FIFO. The ring, reset,
test and ``ring_clk`` pins are on the south edge in front of the left
staging, and ``clk`` is at the south-west corner. Pins may sit in front of
a macro row, because signals cross the macros on M5 to M7. Signals use M1 to
M7, and M8 and M9 carry power. Pins are on M4 and M6 on the west and east
edges and on M5 and M7 on the north and south edges. The ring node sits near
the south-west corner next to its pins.

=============
13 Clock tree
=============

The clock enters at the south-west corner from the accelerator's spine,
while the cursor, tie resolver and emitter sit toward the east edge. LVT is
the first threshold in synthesis, which makes flops and clock buffers LVT.
SLVT cells come only from repair, within the 25% cap. Clock gates are
ICGx2 or larger.

Insertion delay from the ``clk`` pin is at most 350 ps at SS and at FF. It
is measured after the tree is built by the project's target script, as the
late arrival with the 5% derate at the slowest sink. The estimate behind
the choice of LVT is given in the following table for a tree of BUFx12
over about 50,000 cells at SS.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Tree
     - Estimate
     - Against 350 ps
   * - LVT, plus the corner entry (35 to 40 ps)
     - about 340 ps
     - meets, 10 ps margin
   * - RVT (1.26 times slower), plus the corner entry
     - about 420 ps
     - fails
   * - SLVT as the first threshold
     - about 300 ps
     - fails the 25% SLVT cap

The tree is built in one stage, and no later stage edits a clock net. Its
parts are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Part
     - Build
   * - Trunk
     - A BUFx24 drives the roots near the centre of the sinks (about 100 um
       by 79 um from the core origin), for the free registers and for the
       clock gates. It sits in the channel west of the left staging macros,
       14 um north of their top edge, so that the port's own wire takes the
       macro row's height and the trunk is about 130 um long. The trunk has
       a non-default rule on M6 and M7 of three times the minimum width and
       twice the spacing, since the layout rules forbid an even multiple of
       the width. The platform's extraction rules give the wider wire the
       resistance of a minimum-width one (run r17), so the length sets the
       trunk's slew at sign-off. The ``ring_clk`` pin has a BUFx24 of its
       own in the same way.
   * - Roots
     - A root with eight or more loads has a copy beside it on the same
       trunk, and each takes the loads on one side of the median along the
       wider side of their box. The register root and the ring's root are
       copied after the builder, and the gate root once the clock gates are
       tapped. A copy adds no stage.
   * - Register tree
     - LVT buffers (BUFx4 to BUFx16f, level 0 BUFx24), sinks clustered by
       24 within 40 um, buffers at most 100 um apart, no dummy loads. The
       builder's root buffer in front of level 0 and its delay buffers in
       front of the clock gates are taken out. Each leaf buffer moves to a
       nearer branch net where its SS arrival, plus 0.5 ps per um, is at
       least 10 ps earlier, with at most 12 leaves on a branch, since the
       builder's branches serve fixed regions and left some leaves 60 um
       away (run r23).
   * - Inner nets
     - Every clock net that drives no register clock pin is routed on M6
       and M7. Those above 45 ps at SS on the placement estimate, after
       their drivers are upsized, take the trunk's rule. Leaf nets use the
       signal layers. The global route stage locks the tree's cells through
       its repairs, because its incremental routes give a net whose pins
       moved the signal layers (run r17).
   * - Clock gates
     - Each gate is tapped from the tree net whose SS arrival, plus
       0.15 ps per um of wire, is closest to the free registers' mean
       arrival less the depth of the gate's own tree, so that gated
       registers arrive with the free ones. The register roots are left to
       their branches.
   * - Macro clocks
     - A clock pin of ``fakeregfile_128x64`` is 25 fF, as much as 50
       flops, so each macro has a BUFx16f of its own beside its pins. It is
       tapped from the tree net whose FF arrival lies closest to the
       earliest register that drives the macro's inputs, less a 25 ps lead.

The lead of each macro at SS and at FF (negative where the macro is
clocked after its input registers) is measured on the routed database by
the project's target script, which traces each macro's inputs back to
their registers at any depth, and is given in the run records. The tap
above uses the registers within two cells, so through deeper logic a few
left staging macros read up to 9 ps behind their earliest register at FF
(run r26). The remaining hold is repaired with the kit's delay cells
(HB1xp67 to HB4xp67), which the flow frees for hold repair alone, on
extracted parasitics after the last change to the tree. The insertion
delay of the routed tree is given in run r26.

Intentional skew follows these rules:

* It stays within the 350 ps insertion cap and is checked at SS and at FF.
* The cursor loop is closed at zero skew. Around a loop the skews add up to
  zero, and skew cannot shorten it. Revision A's tree does not meet this
  rule, and it stays as released in both revisions (see below).
* Registers at ports get no intentional skew, because the port budgets
  assume the mean insertion delay.
* Skew spent in revision A is hold margin that revision B no longer has. A
  path given skew in A must therefore meet hold with B's 10 ps uncertainty
  at FF.

The cursor's and the tie resolver's 4,373 registers hang on the free
register tree. When the tree stage copies the register root, each copy
takes the level-3 buffers on one side of the median of their positions,
with no regard to the units below them. The cursor spans about 90 um from
west to east between the staging rows, so 3,083 of its registers came
under the copy and 1,290 under the root. In revision A's final database
(run r26) their clock arrivals are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Corner
     - Earliest
     - Latest
     - Spread
   * - SS, late with derate
     - 247.9 ps
     - 291.8 ps
     - 43.9 ps
   * - FF, early with derate
     - 138.1 ps
     - 171.2 ps
     - 33.0 ps

The worst path of revision A at SS is the cursor loop from
``u_cursor.g_side[1].head[356]`` to ``u_cursor.right_head_tail[139]``,
whose launch register sits under the copy and whose capture register
arrives 43 ps earlier under the root. The cursor's paths therefore carry up
to 44 ps of skew against them at SS and up to 33 ps at FF. Revision A
meets setup with that skew (run r26), and the tree is kept so that
revision B's frozen tree and both sign-offs stand. The 1 GHz grade gives
the cursor a branch of its own (section 19).

=================
14 Timing budgets
=================

The budgets at SS are derived from the 1,176 ps period in the following
table. Each allows 35 ps of setup uncertainty and 5% of derate on cells and
wires. The time left is divided by 1.05 for the derate.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Arithmetic
     - Budget
   * - Register to register
     - (1,176 - 35) / 1.05 = 1,087, less about 35 of setup
     - about 1,050 ps, clock to output included
   * - Cursor loop, head registers back to head registers
     - as register to register, at zero skew
     - about 1,050 ps (about 800 ps estimated)
   * - Row inputs to first register
     - (1,176 - 530 - 35) / 1.05 = 582
     - about 580 ps
   * - Register to ``left_tready``, ``right_tready``
     - (1,176 - 530 - 35) / 1.05 = 582
     - about 580 ps
   * - Last register to ``pair_*`` outputs
     - (1,176 - 590 - 35) / 1.05 = 525
     - about 520 ps
   * - ``pair_tready`` to first register
     - (1,176 - 590 - 35) / 1.05 = 525
     - about 520 ps
   * - Macro clock to read data register
     - 1,176 - 35 - 240 (218 ps with 10% derate) = 901
     - about 900 ps for wire and setup (estimate)
   * - Ring ports
     - 10,000 - 4,000 - 35 = 5,965
     - about 5.9 ns
   * - Scan ports in ``shift``
     - 10,000 - 4,000 - 35 = 5,965
     - about 5.9 ns
   * - Placed design (``make place``)
     - 5% of 1,176 = 59
     - worst slack above -59 ps

Hold buffers stay under 10% of cell area and SLVT cells under 25% of cells
in both revisions. The maximum transition on signal nets is 120 ps in A and
90 ps in B.

A macro input is 5 fF. An SDFHx1 (RVT) drives it with a 97 ps transition at
SS, which meets A's limit but not B's. The registers that drive macro pins
are therefore sized for 90 ps from the start. A's repair targets 100 ps,
which keeps its own margin below 120 ps, and A's final report counts the
nets between 90 and 120 ps, which is the work left for B.

====================
15 Power and IR drop
====================

The grid has M1 and M2 followpins, M5 and M6 straps at a 5.4 um pitch
with a macro grid over each SRAM's M4 supply pins, connecting straps on M7
at 10.8 um, and a mesh of M8 straps at 5.4 um and M9 straps at 10.6 um,
which reach every edge of the core (run r12). The block has a supply pin
on every M9 strap.

The power at full load is estimated in the following table. The macro
figures rest on typical-only views, and the logic figure awaits the
workload's activity.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Part
     - Count
     - Each
     - Total
   * - ``fakeregfile_128x64``
     - 14
     - 3 mW
     - 42 mW
   * - ``fakeram_256x64``
     - 2
     - 3 mW
     - 6 mW
   * - ``fakeram7_256x32``
     - 4
     - 2 mW
     - 8 mW
   * - Macros in all
     - 20
     -
     - 56 mW
   * - Standard cells
     - about 50,000
     -
     - about 30 to 60 mW

The static drop is at most 2% per rail, which is 12.6 mV of 0.63 V at SS,
on VDD and on VSS alike. The macros draw 56 mW from 27% of the core area,
so the grid is dense over the macro rows.

The sign-off command's power check counts each macro's own Liberty power
at the workload's activity and adds a locked figure per macro. The kit's
views give every macro clock pin 1.345 pJ on each edge and 0.13 mW of
leakage, so a macro's Liberty power is mostly clock power. The additions
bring each macro up to the estimate above, and a macro whose Liberty power
already exceeds it gets none, as the following table gives for the
workload at 850 MHz (Liberty figures of run r06).

.. list-table::
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - Macro
     - Clock pins
     - Liberty power
     - Added
     - Counted in all
   * - ``fakeregfile_128x64``
     - 2
     - 4.71 mW
     - none
     - 4.71 mW
   * - ``fakeram_256x64``
     - 1
     - 2.42 mW
     - 0.6 mW
     - 3.02 mW
   * - ``fakeram7_256x32`` (gated clock)
     - 1
     - 1.53 mW
     - 0.5 mW
     - 2.03 mW

The 20 macros are thus counted at about 80 mW, against the 56 mW of the
estimate, because the register files' two clock pins alone exceed it. The
power and the drop are judged at SS, the corner that the limits name.

The 2% is this block's share, measured from its M9 pins. In the
accelerator the drop of the upper grid down to those pins adds to it, so
the limit is divided between the levels, and the accelerator's budget must
leave room for the sum at any cell.

=============
16 Revision B
=============

Revision B starts from A's routed database. Logic, macros, pins and the
clock tree are frozen. The ECO may add buffers, resize cells and swap Vt,
and it moves at most 3% of the instances. The result is equivalent to the
unchanged RTL, and setup still holds at SS. B's SDC sets 10 ps of hold
uncertainty and a 90 ps maximum transition. Hold is checked at SS, TT and
FF.

The moved share is the figure ``moved_pct`` of B's sign-off, 100 times
``cells_moved`` over ``placed_cells``. ``cells_moved`` counts the instances
of A's routed database that stand elsewhere in B's layout, and
``placed_cells`` the instances placed in B's layout, without fill, decaps
and taps. At most 3% is about 2,650 of the 88,500 cells after the ECO.

B's transition limit holds every pin, clock pins included, while the clock
tree is frozen. A's tree must therefore keep every clock pin at or below
90 ps at every corner, since B cannot change it.

The ECO works in the following order:

#. Vt swaps first, because a swap keeps the footprint.
#. Resizing in place where the row has room.
#. Buffers in the whitespace, with the unchanged cells locked.

The ECO's working limits lie 6 ps inside the specification's: 84 ps of
transition for its swaps and buffers, and 6 ps of hold at TT and FF for
its last swaps on the routed wires. Two clean builds on different machines
put A's worst transition 5.8 ps apart and moved hold and clock skew by up
to 2 ps (run r25), and B works on whichever of them it is given.

The ECO is a scripted stage on A's routed database, and ``make`` rebuilds A
first. B's sign-off configuration includes A's locked limits, a ``[frozen]``
table on A's routed database, and its own targets. Any RTL or test change
is a patch that ``make`` applies to a copy, and A's sources stay as they
are.

==================================
17 Derivation of sizes and margins
==================================

Core size
---------

The plan's estimate was about 9,600 scan flops at 0.36 um2 (SDFHx1, 1.35 um
by 0.27 um), which is 3,500 um2, and about 40,000 logic cells at an average
of 0.075 um2, which is 3,000 um2, so 6,500 um2 of cells with ``LANES`` at 4.
The 20 macros take 6,741 um2 (14 at 280.9 um2, 4 at 351.1 um2 and 2 at
702.2 um2). That estimate gave a core of (6,500 + 6,741) / 0.54 = 24,520 um2,
or 178.5 um by 137.3 um.

Trial synthesis replaced the estimate. Its results are given in the
following table (run r01 of the run records).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``LANES``
     - Cells
     - Flops
     - Cell area, macros excluded
   * - 3
     - 72,547
     - 13,130
     - 9,345 um2
   * - 4
     - 80,164
     - 13,736
     - 10,230 um2
   * - 6
     - 90,738
     - 14,194
     - 11,323 um2

``LANES`` is set to 3, nearest the planned 50,000 cells. The count exceeds
the plan because the cursor's head queues hold ten 421-bit entries and each
normalizer pipeline holds about 2,000 flops. With 9,349 um2 of cells and
6,741 um2 of macros the core is 16,090 / 0.54 = 29,800 um2, which the
floorplan stage rounds to the row and track grids as 197.1 um by 151.2 um
(1.304:1).

Pins per edge
-------------

The pin counts are given in the following table. A pin takes one place
every 0.192 um on each of two layers (every fourth M4 or M5 track and every
third M6 or M7 track).

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 20 18

   * - Edge
     - Pins
     - Count
     - Length needed
     - Length given
   * - West
     - ``left_*``
     - 515
     - 49.5 um
     - 151.2 um
   * - North
     - ``right_*``
     - 515
     - 49.5 um
     - 92.6 um
   * - East
     - ``pair_*``
     - 75
     - 7.3 um
     - 31.4 um gap
   * - South
     - ``ring_*``, ``scan_*``, ``test_mode``, clocks, resets
     - 77
     - 7.5 um
     - 197.1 um

Macro rows
----------

A staging row is 7 x (8.36 + 5) = 93.5 um with one channel per macro. The
left staging row and the run buffer (4 x 13.36 = 53.4 um) fill 147.0 um of
the south edge from the west end, and the pair FIFO column with its channel
(16.72 + 5 = 21.7 um) takes the east end, which leaves 28.4 um between
them. On the east edge the FIFO column (2 x 42 um, 2.16 um apart, so that
the upper macro's lowest pin clears the lower one's obstruction) and the
right staging row (33.6 um) take 119.8 um of 151.2 um. The right staging row
starts at x = 103.6 um, and the right pins fit in the west 47% (92.6 um)
of the north edge.

Tie latency
-----------

With the tail read at the head's address only after the head has advanced,
a tie would load the address at edge 0, the macro would sample it at edge
1, the tail would be registered at edge 2, the compare would take edges 3
and 4, and the cursor would act at edge 5, or 6 with one more register on a
long route. Reading the tail with its entry removes the first three edges,
so the tie takes the cycle it is seen and the two compare stages, 3 cycles
in all. That leaves 2 cycles against the requirement of 5.

Run buffer size
---------------

A group holds the largest right group that is kept whole (512 IDs of 32
bits), which is two ``fakeram7_256x32``. Two groups let the cursor fill one
while the emitter replays the other. Four macros are used.

Pair FIFO size
--------------

Two ``fakeram_256x64`` hold 512 pairs. A single-port macro does a read or a
write in one cycle. Two pairs are moved per access, and alternating writes
and reads give one pair a cycle in each direction. 512 pairs cover
the replay of one full group for one left row while the output is held. The
end-beat queue of four entries lets three further joins start while an end
beat waits at a held port.

Staging depth and credit loop
-----------------------------

``tready`` is a register loaded from the registered ``credit_ok``. A beat
can still be accepted in each of the two cycles after the credit count
falls. ``credit_ok`` is therefore high only while at least two entries stay
free after counting the beat accepted in the same cycle. For one row a
cycle the entries in use must cover the round trip from acceptance to
retirement, which is given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Entries (one per cycle)
   * - Skid buffer
     - 1
   * - Normalizer pipeline
     - D (free, set in the RTL)
   * - Staging write registers and macro write
     - 2
   * - Pointer seen, read address, macro read, data captured
     - 3
   * - Head queue
     - up to 4
   * - Credit return to ``tready``
     - 3
   * - Free entries held back by ``credit_ok``
     - 2

The loop needs about D + 15 entries. The 128 entries of one macro cover any
normalizer of up to about 110 stages. The depth is set by the macro. The
remaining entries absorb the rows that one side receives while the cursor
works on the other side, fills a group or waits for the pair FIFO.

Scan chains
-----------

The 13,130 flops of the netlist (run r01) in 16 chains give chains of
about 820 flops. The ring domain holds about 300 flops (live registers,
held set and the ring pipeline). Its chain is shorter, and the 15 core
chains carry about 854 flops each. A load takes about 854 shift cycles,
8.5 us at 100 MHz. Hold
buffers for shift are estimated at 2 to 3% of cell area.

=============
18 RTL freeze
=============

The RTL is frozen at commit 077982a, the last commit that changed
``rtl/``. ``LANES`` is 3. The first full pass to GDS and the second review
of the plan called for no RTL change, and the directed tests of that review
pass on the frozen RTL. From the freeze on, an RTL change needs a reason
from a report, a review or a failing test, and the change and its reason
are recorded in the run records. At RTL freeze the outline joins the
locked limits.

==================
19 The 1 GHz grade
==================

The accelerator's faster part runs every unit at 1 GHz at the same SS
corner (0.63 V, 100 C). The grade, configuration ``mju_fast``, is built
from the same RTL into ``build/mju_fast`` with ``make CONFIG=mju_fast``. It
keeps revision A's die of 201.42 by 155.52 um, its macro rows and pins, the
ports, the modes and the port budgets in picoseconds, and it takes revision
B's reliability limits, because it ships after B: 10 ps of hold
uncertainty and a 90 ps transition limit. Its functional SDC sets a
1,000 ps core period, to which every crossing is also bounded, and sources
B's. Hold buffers stay under 10% of cell area and SLVT cells under 25% of
cells.

The budgets at SS for 1,000 ps are derived as in section 14 and given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Path
     - Arithmetic
     - Budget
   * - Register to register
     - (1,000 - 35) / 1.05 = 919, less about 30 of setup
     - about 890 ps, clock to output included
   * - Cursor loop, head registers back to head registers
     - as register to register, at zero skew
     - about 890 ps
   * - Row inputs to first register
     - (1,000 - 530 - 35) / 1.05 = 414
     - about 410 ps
   * - Register to ``left_tready``, ``right_tready``
     - (1,000 - 530 - 35) / 1.05 = 414
     - about 410 ps
   * - Last register to ``pair_*`` outputs
     - (1,000 - 590 - 35) / 1.05 = 357
     - about 355 ps
   * - ``pair_tready`` to first register
     - (1,000 - 590 - 35) / 1.05 = 357
     - about 355 ps
   * - Macro clock to read data register
     - 1,000 - 35 - 240 (218 ps with 10% derate) = 725
     - about 725 ps for wire and setup (estimate)

Every budget is 168 ps shorter than at 850 MHz. The external delays of
the ports stay in picoseconds, so a port path loses 29% of its time (582 to
414 ps) and the pair paths 32%, against 15% for a register path.

The grade's clock tree is revision A's (section 13) with one addition, the
cursor branch. Before the tree is built, every register of the cursor and
the tie resolver is moved onto one buffer's net, to which the builder gives
a tree of its own. That buffer is then taken out, and the branch's root
takes its place. The root is tapped like a clock gate, on the tree net
whose arrival lies closest to the mean arrival of the free registers less
the branch's depth, where the free registers are those that the trunk
reaches through buffers alone, the branch's left out. No later step moves
a leaf into or out of the branch. The branch's root drives 16 buffers over
about 80 um, so it gets a copy beside it, as the other roots do, and the
two share the input net where the branch's common path ends.

The free registers get one stage more than in revision A. Each half of
the register root, which sat at the centre and drove its loads over up to
75 um, is moved to the centre of its own loads, and a buffer at its former
place on the trunk drives it. On the placement estimate of run r29 this
took the free registers' mean arrival at SS from 256.6 to 275.1 ps at the
tap step, nearer the branch and the normalizers, which hold two thirds of
the registers and so set the mean arrival that the port budgets count
from. The stage was added because run r28 missed setup on ``pair_tready``
to the pair FIFO, whose registers are free ones.

The branch is about 150 ps deep, and the earliest net that a gate or the
branch may take, the gate root's, arrives about 133 ps after the pin at
SS, so the branch's registers arrive after the free registers' mean, by
28.1 ps at SS on the global route estimate of run r28. With the free
stage of run r29 the branch is 10.9 ps after them on the placement
estimate after the tree's repair, and 0.8 ps before them on the global
route estimate. Paths from the
branch to the rest of the block carry that skew against them, and paths
into the branch carry it for them. The cursor loop itself stays inside the
branch. Its registers lie within 29.3 ps of each other at SS on the global
route estimate of run r28, against 77.1 ps on revision A's tree (run r27).
On the extracted wires of the final database they lie within 49.1 ps of
each other at SS in run r28 and within 50.4 ps in run r29, which signed
the grade off with +11.3 ps of setup at SS.
