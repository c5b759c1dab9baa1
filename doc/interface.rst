Bimini-SPU interface
====================

Bimini-SPU splits a stream of 64-bit tuples into 16 partitions. A tuple holds
a 32-bit key in bits 63:32 and a 32-bit row ID in bits 31:0. The partition of a
tuple is a 4-bit field of its key, chosen over the configuration ring. The
block `bimini_spu` has four input streams and four output streams, and eight
lanes `u_lane0` to `u_lane7` of the hardened partition `spu_lane`. Input stream
i and output stream i serve pair i, which is lanes 2i and 2i+1.

This page gives what you see at the ports and in the ring registers of both
levels. Every rule that a testbench needs is stated here once.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Description
   * - `clk`
     - Core clock, 1.0 GHz. Every stream port is sampled on its rising edge.
   * - `rst_n`
     - Core reset, active low. Asynchronous at the top, where it passes a
       two-flop synchronizer. The top drives each lane's `rst_n` from a
       register that the synchronizer clears at once, so at the lane it falls
       as soon as the top's `rst_n` falls, and rises on an edge of `clk`. The
       lane treats it as synchronous: it is held low for many cycles, so a
       lane register that samples it as it falls is reset on the next edge.
   * - `ring_clk`
     - Configuration ring clock, asynchronous to `clk`, of any period of at
       least four `clk` periods. The specification's clocks give 100 MHz.
   * - `ring_rst_n`
     - Ring reset, active low. Asynchronous at the top; at the lane it falls
       at once and rises on an edge of `ring_clk`, in the same way.

The two domains can be reset alone:

- A core reset clears every stream path, every buffered tuple and the core
  copy of the configuration, which returns to its reset values. The ring
  registers keep their values, and a frame on the ring is not disturbed.
- A ring reset clears the ring registers and drops every frame in flight.
  The core keeps the configuration that it last applied, and traffic goes on.

No port accepts a transfer while the logic behind it is in reset. At the top,
`s*_axis_tready` is low while the core is in reset and for at least one cycle
after `rst_n` rises, and `ring_in_ready` is low while the top's ring logic is
in reset. At the lane, `in_ready` is low while the lane's `rst_n` is low.

At the top, each ready rises on the fifth edge of its clock after the reset
rises: `s*_axis_tready` on the fifth `clk` edge after `rst_n`, and
`ring_in_ready` on the fifth `ring_clk` edge after `ring_rst_n`. A release
that falls within the setup and hold window of the first edge can add one
edge. The first two of these edges belong to the reset synchronizer, so a
ready that rises on the fourth edge shows a synchronizer stage missing.

Top level ports
---------------

Input streams, i = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `si_axis_tvalid`
     - in
     - 1
     - A beat is offered.
   * - `si_axis_tready`
     - out
     - 1
     - Registered. A beat transfers on a rising edge of `clk` with both
       TVALID and TREADY high.
   * - `si_axis_tdata`
     - in
     - 512
     - Eight tuples. Tuple k is in bits 64k+63:64k.
   * - `si_axis_tkeep`
     - in
     - 64
     - Byte enables. Tuple k is valid when bits 8k+7:8k are all set.
   * - `si_axis_tlast`
     - in
     - 1
     - Last beat of the pass.

Output streams, i = 0 to 3
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `mi_axis_tvalid`
     - out
     - 1
     - A line is offered. Registered.
   * - `mi_axis_tready`
     - in
     - 1
     - The line transfers on a rising edge with TVALID and TREADY high.
       TVALID, TDATA, TKEEP, TDEST and TLAST hold until the transfer.
   * - `mi_axis_tdata`
     - out
     - 512
     - One line. Slot k is in bits 64k+63:64k.
   * - `mi_axis_tkeep`
     - out
     - 64
     - Set for the 8 bytes of each valid slot. Valid slots run from slot 0
       without a gap, so TKEEP is always packed.
   * - `mi_axis_tdest`
     - out
     - 4
     - Partition of every tuple in the line.
   * - `mi_axis_tlast`
     - out
     - 1
     - Last beat of the pass, sent once both lanes of the pair have finished
       it.

Control, ring and scan
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `clk`, `rst_n`, `ring_clk`, `ring_rst_n`
     - in
     - 1
     - Clocks and resets, as above.
   * - `ring_in_valid`
     - in
     - 1
     - A ring byte is offered, on `ring_clk`.
   * - `ring_in_ready`
     - out
     - 1
     - Registered. The byte transfers with valid and ready high. Low while the
       top's ring logic is in reset, high otherwise.
   * - `ring_in_data`
     - in
     - 8
     - Ring byte.
   * - `ring_out_valid`
     - out
     - 1
     - A byte leaves the ring, on `ring_clk`. There is no ready: the receiver
       must take every byte.
   * - `ring_out_data`
     - out
     - 8
     - Ring byte.
   * - `scan_en`
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - `scan_in`
     - in
     - 20
     - Scan chain inputs. Chains 0 to 3 belong to the top, chains 4+2k and
       5+2k to lane k.
   * - `scan_out`
     - out
     - 20
     - Scan chain outputs, in the same order. Tied low in the RTL, driven
       once the chains are inserted.

Streams
-------

Partition
~~~~~~~~~

The ID of a tuple is `key[shift+3:shift]`, where `shift` (0 to 31) is the lane's
applied SHIFT register. Key bits above bit 31 read as zero, so shift values 29
to 31 leave the upper ID bits clear. A tuple goes to partition ID.

In the final revision a lane can take the ID from a hash of the key instead
(Registers, Final revision registers).

Passes and lanes
~~~~~~~~~~~~~~~~

A pass is the run of beats of one input stream up to and including the beat
with TLAST. Each accepted beat is split in halves. Tuples 0 to 3 go to lane 2i
and tuples 4 to 7 go to lane 2i+1, and both lanes see TLAST. Within a lane,
tuples arrive in beat order, and within a beat in slot order.

For each pass, lane and partition, the output lines hold that lane's tuples of
that partition in the order in which they arrived, eight to a line. The first
tuple of a partition in a pass starts a new line in slot 0, so a line never
holds tuples of two passes. Every line is full except possibly the last line
of each partition in the pass, which holds the remaining one to seven tuples in
slots 0 upwards.

On output stream i the lines of lanes 2i and 2i+1 are interleaved. The order of
lines of different partitions, and of lines of the two lanes, is free. The
order of the lines of one lane and one partition is fixed by the rule above.
Every line of a pass leaves before that pass's TLAST, and no line of the next
pass leaves before it. TLAST goes out on the last line of the pass, or, when no
tuple is left for that beat, on a beat with TKEEP all clear. Its TDEST and TDATA
are then zero. A pass with no tuples at all gives exactly one beat, with TLAST
and TKEEP all clear.

Input beats
~~~~~~~~~~~

A packed beat has TKEEP set for a contiguous run of whole tuples from byte 0.
The count of a beat is the number of leading tuples whose eight TKEEP bits are
all set. Tuples from the first tuple that is not fully kept to the end of the
beat are dropped, so a beat that is not packed loses its data after the first
gap, and the top sets the stream's sticky flag in STATUS. A beat with TKEEP all
clear and TLAST set ends the pass and adds no tuple. A beat with TKEEP all
clear and TLAST clear has no effect.

Throughput and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream can take one beat a cycle, as long as both lanes of its pair keep
up. On uniform keys a lane sustains at least three tuples a cycle. When
`mi_axis_tready` is low, both lanes of the pair stop once their buffers are
full, and then `si_axis_tready` falls. No tuple is lost or repeated under any
pattern of TREADY.

Meeting cases
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Back-to-back batches to one partition
     - Each batch takes the slots after the previous batch's, with no gap and
       no lost cycle. Tuple order is arrival order.
   * - A partition whose line buffer is full
     - The batch that needs room waits, and every later batch waits behind
       it. Input backpressure follows. Nothing is dropped.
   * - Both lanes of a pair offering a line
     - One line a beat. The top offers the slot to one lane at a time from a
       register: a lane left waiting is offered next, two waiting lanes take
       turns, and the lane just taken keeps the offer. After a lane has sent
       its last beat of a pass, only the other lane is offered the slot until
       the pair's TLAST is out.
   * - A write and a read of one buffer line
     - A line's slots are given out again only after the cycle in which the
       line was read, so a write never meets a read of the same address.
   * - An apply during traffic
     - Takes effect on each stream at the first pass that starts after the
       apply frame has come back to the top (Apply, below). The running pass
       keeps its field. Both lanes of a pair switch on the same beat, so every
       pass of a stream uses one field in both lanes, wherever the apply falls
       against the pass boundary. The exception is a second apply captured
       while one lane of the pair has not yet formed its first batch of the
       marked pass: that lane then runs the pass with the second apply's
       field and the other lane with the first one's (Apply, below).
   * - A core reset alone
     - All tuples in flight are lost, and output TVALID falls. The applied
       configuration returns to its reset values. Ring registers keep theirs,
       and no capture takes place when the reset ends.
   * - A core reset that overlaps an apply
     - An apply whose request reaches a lane more than two `clk` cycles
       before that lane leaves reset is discarded. One whose request reaches
       the lane in those last two cycles may be captured or discarded (at
       the top, from about the second `clk` edge after `rst_n` rises until
       the lanes leave reset). The acknowledge follows the synchronized
       request during the reset too, so the ring node's handshake completes,
       and later writes and applies to the lane are taken. Software applies
       again after the reset in either case.
   * - A ring reset alone
     - Ring registers and frames in flight are lost. The core keeps its
       applied configuration. An apply request that the core has not yet
       captured is dropped without capture. A lane that has already captured
       keeps that copy pending, and the next apply frame that comes back
       unrefused commits it (Apply, below).
   * - Input TKEEP not packed
     - Tuples after the first gap are dropped, and STATUS records it.
   * - TLAST on an empty beat
     - Ends the pass with no tuple added.

Configuration ring
------------------

The ring is a byte-wide pipeline in the `ring_clk` domain. It runs from
`ring_in_*` through the top's node 0, then lane 0 to lane 7, and back through
the top to `ring_out_*`. Every node passes every byte on one ring cycle later.
A frame that enters after the top's reset and the lanes' resets have ended
returns on `ring_out_*` after a fixed number of ring cycles.

Frames
~~~~~~

A frame is six bytes. Bytes of a frame may have idle cycles between them.

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - BCAST: the frame is for every lane (not node 0)
   * - 0
     - 6:3
     - HOP: 0 for node 0, k+1 for lane k, 15 when taken
   * - 0
     - 2:0
     - OP: 0 write, 1 read, 2 apply, 7 refused; other values pass unchanged
   * - 1
     - 7:0
     - Register address
   * - 2 to 5
     - 7:0
     - Data, least significant byte first

Node 0 acts on a frame when HOP is 0 and BCAST is clear. A lane acts on a
frame when HOP is 0 or BCAST is set. Every node rewrites HOP on the way out,
whatever the OP: it sets HOP to 15 for a frame that it took, lowers HOP by one
when HOP is 1 to 14, and leaves HOP 15 as it is. A broadcast frame keeps its
HOP. Operations:

- Write stores the data in the register, if the register is writable.
- Read replaces bytes 2 to 5 with the register's value. A broadcast read
  returns the value of lane 7, the last lane to act on it.
- Apply starts an apply in a lane (below). Node 0 takes it and does nothing.
- Refused: while an apply of a lane is in progress, that lane returns writes
  and applies that it acts on with OP 7 and changes nothing.
- OP 3 to 7 are no operation. Nodes after a refusing lane therefore do not act
  on the frame, and a broadcast that comes back with OP 7 has reached only the
  lanes ahead of the first lane that refused it. Send it again.

A frame that comes back with HOP other than 15 (and BCAST clear) found no
node. Writes to read-only or unused addresses are taken and ignored; reads of
unused addresses return zero.

Registers
~~~~~~~~~

Node 0, the top:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - IDENT
     - RO
     - 0x42535055
     - Block identity.
   * - 0x01
     - STATUS
     - RO
     - 0
     - Bits 3:0 set for a stream that has received a beat whose TKEEP is not
       packed. Sticky until a core reset. A ring reset leaves it. Crosses to
       the ring domain through a synchronizer, so a flag shows at most four
       ring cycles after the beat.
   * - 0x02
     - SCRATCH
     - RW
     - 0
     - Bits 31:0, read back as written. No function in the design.

Each lane:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - SHIFT
     - RW
     - 0
     - Bits 4:0, the radix shift. Bits 31:5 read as zero and ignore
       writes. The written value is held in the ring domain until an apply.

Final revision registers
^^^^^^^^^^^^^^^^^^^^^^^^

The registers in this part exist only in the final revision, which adds hash
mode to each lane. In the base these addresses are unused and read as zero.
Node 0 and SHIFT are the same in both revisions, and IDENT keeps its value.
To tell the revisions apart, you read REVISION of any lane, which gives 1 on
the final revision and 0 on the base, and changes nothing in either.

Each lane, final revision only:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x01
     - MODE
     - RW
     - 0
     - Bit 0, HASH. 1 selects hash mode and 0 radix mode. Bits 31:1 read as
       zero and ignore writes.
   * - 0x02
     - LANE_STATUS
     - RO
     - 0
     - Bit 0, PENDING. 1 while the lane holds a captured configuration that
       it has not yet committed (Apply, below). Bits 31:1 read as zero.
   * - 0x03
     - REVISION
     - RO
     - 1
     - Revision of the lane, 1 for the final revision. The value is fixed
       and no reset acts on it.
   * - 0x08
     - MASK0
     - RW
     - 0
     - Mask of ID bit 0, bits 31:0.
   * - 0x09
     - MASK1
     - RW
     - 0
     - Mask of ID bit 1, bits 31:0.
   * - 0x0A
     - MASK2
     - RW
     - 0
     - Mask of ID bit 2, bits 31:0.
   * - 0x0B
     - MASK3
     - RW
     - 0
     - Mask of ID bit 3, bits 31:0.

In hash mode, ID bit n of a tuple is the parity (the XOR of all bits) of
`key & MASKn`, where `key` is tuple bits 63:32. SHIFT is not used in hash
mode. In radix mode the ID is the one given under Partition, whatever the
masks hold. For example, masks 0x1, 0x2, 0x4 and 0x8 give the same IDs as
radix mode with shift 0, and MASKn = 2^(s+n) gives those of shift s, with 0
for a bit above 31. A zero mask gives 0 in its ID bit, so four zero masks put
every tuple in partition 0.

These rules hold for MODE and the four masks:

- A ring reset returns them to 0. A core reset leaves them as they are. Only
  a ring reset or a write of 0 clears MODE, so software written for the base
  must start after a ring reset when software that used hash mode ran before
  it. Otherwise its first apply captures hash mode.
- A read returns the value held in the ring domain, which is the last value
  written since the ring reset, whether or not it has been applied. The
  applied mode and masks cannot be read. They show only in the partitions of
  the output lines.
- A write to a mask takes all four data bytes. A write to MODE takes bit 0 of
  data byte 0 (frame byte 2).
- A broadcast write sets the register in every lane that acts on the frame,
  and a broadcast read returns the value of lane 7, as for SHIFT.
- While an apply of a lane is in progress, that lane refuses writes to these
  registers (OP 7) and changes nothing, as for SHIFT. Reads are answered.
- A write has no effect on the partitions until an apply. An apply captures
  SHIFT, MODE and the four masks together into the pending copy, and a marked
  pass takes all six together (Apply, below). Every tuple of a pass is
  partitioned with one mode and one set of masks, and both lanes of a pair
  switch on the same beat, under the same rules as for SHIFT.
- A core reset returns the core's pending and applied copies to radix mode
  with shift 0, so every pass after it is partitioned in radix mode on shift
  0 until a marked pass after a new apply. The ring registers keep their
  values through the core reset, so an apply alone restores the
  configuration that they hold.
- A ring reset leaves the core's pending and applied copies as they are, and
  traffic goes on in the mode that was applied. An apply after a ring reset,
  with no new writes, captures radix mode on shift 0.

These rules hold for LANE_STATUS and REVISION:

- Writes to them are taken and ignored, and refused (OP 7) while an apply of
  the lane is in progress, like every write. A broadcast read returns the
  value of lane 7, so you read PENDING of each lane on its own.
- PENDING becomes 1 when the lane captures an apply and 0 when the lane
  commits the pending copy, which it does when it forms the first batch of a
  marked pass. When a capture and a commit fall on the same core cycle,
  PENDING stays 1. A core reset sets it to 0, and a ring reset leaves it as
  it is.
- PENDING crosses from the core to the ring domain through a two-flop
  synchronizer, so a read shows a change at most three ring cycles after it.
  A read sent after an apply frame has come back therefore returns 1 in
  every lane that captured that apply and has not committed it. Such a lane
  has not committed while it has not taken the half beat that carries the
  mark, and it has committed once it has sent a beat of the marked pass (a
  line, or the beat with `out_last`). A read taken three ring cycles after
  that beat returns 0, unless the lane has captured again since.

The throughput rule of this page holds in hash mode when the four masks are
linearly independent, because the IDs of uniform keys are then uniform.
Masks that are not independent use at most 8 partitions.

Apply
~~~~~

An apply raises a request level in the lane's ring node, which crosses to the
core through a two-flop synchronizer. On a rising synchronized request the
core captures the held ring registers into its pending copy. The acknowledge
is the synchronized request delayed by one core cycle, with no reset, and
crosses back. The ring node holds the values, and refuses writes and applies,
until the acknowledge has risen and fallen again.

The pending copy becomes the applied configuration at a pass whose first half
beat carries `in_apply`. That pass, and every later one, takes its IDs with
the new copy. A pass whose first half beat does not carry `in_apply` keeps the
applied copy. The first half beat of a pass is the first half beat with a
tuple or with `in_last` that the lane takes after a half beat with `in_last`,
or after a core reset. `in_apply` on any other half beat has no effect.

The top raises `in_apply`. When the header of a frame with OP 2 (an apply
that no lane refused) reaches the top's ring exit, the top's ring side raises
a flag for one ring cycle, in the cycle in which the header appears on
`ring_out_data`. The flag crosses to the core through a two-flop synchronizer,
and its rising edge marks each stream: the first beat of that stream's next
pass, which is the first beat taken after a beat with TLAST or after a core
reset, carries `in_apply` to both lanes of its pair. A beat taken six or more
core cycles after the header appears on `ring_out_data` sees the mark, and a
beat taken before the header appears never does. Every frame with OP 2 marks
the streams, including an apply addressed to node 0 or to no node, which
commits nothing new. A beat with TKEEP all clear and TLAST clear is taken
like any other beat, so when it follows a beat with TLAST it is the first beat
of the next pass here: a notice that comes after it waits for the pass after.

Each lane commits the pending copy that it holds when its first batch of the
marked pass forms. The two lanes of a pair form that batch at different times
when one of them is held back, for example by a full partition. Where a second
apply is captured between those two moments, the lane that forms the batch
later commits the second apply's copy, so the lanes of the pair use different
fields for that pass. Waiting until every stream in use has started a pass
since the first apply came back does not prevent this, because the input
slice takes the marked beat while a lane is still held back. In the final
revision, you send a second apply only after the first has come back
unrefused and PENDING reads 0 in both lanes of every stream that carries
traffic. The base has no such flag. A stream in the middle of a pass
finishes that pass with the old field. Where the marked beat has no tuple for
a lane and no TLAST, the mark moves on to the next half beat that reaches that
lane. A core reset clears a mark that has not been used.

Every lane that acted on the frame has captured by the time the frame comes
back: the frame leaves a lane one ring cycle after its request rises and needs
at least one more ring cycle to reach the top's exit, while the core captures
within four core cycles of the request. This holds while the ring clock's
period is at least four core cycles; the specification's clocks give ten.
Keep `clk` running from an apply until its frame has come back. A frame that
comes back while `clk` is stopped marks no stream, so apply again once `clk`
runs. A frame that comes back refused (OP 7) marks nothing; the lanes ahead of
the refusing one keep their captured copy pending until a later apply comes
back.

The core's edge detector follows the synchronized request while the core is in
reset, and the synchronizer is not cleared by the core reset, so a request
that has crossed before the lane leaves reset causes no capture. The crossing
takes two `clk` edges, so a request that reaches the lane in the last two `clk`
cycles of its core reset is seen after the reset and may be captured (Meeting
cases). Software applies again after a core reset in either case. A ring reset
drops the request, and the falling request captures nothing.

A ring reset can fall while an apply frame is between lanes. A lane that has
captured the apply before the reset keeps that copy pending through it
(PENDING stays 1 in the final revision). The lanes that the frame has not
reached capture nothing. The next apply frame that comes back unrefused
marks every stream, whichever node it was addressed to, and the lanes that
hold the old copy commit it at their marked pass. After a ring reset,
therefore, write the configuration of every lane that you use and send a
broadcast apply, again until it comes back unrefused, before you apply to a
single lane. The broadcast replaces every pending copy.

Lane ports
----------

The lane's ports are for the top's use. They are all on one edge of the lane,
and each is registered inside the lane next to its pin, except `out_ready`,
which enables the output register directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - `clk`, `ring_clk`
     - in
     - 1
     - Clocks.
   * - `rst_n`, `ring_rst_n`
     - in
     - 1
     - Resets, active low, in their clock's domain: each rises on an edge of
       its clock and may fall at any time.
   * - `ring_in_valid`, `ring_in_data`
     - in
     - 1, 8
     - Ring byte from the previous node.
   * - `ring_out_valid`, `ring_out_data`
     - out
     - 1, 8
     - Ring byte to the next node, one ring cycle later.
   * - `in_valid`
     - in
     - 1
     - A half beat is offered.
   * - `in_ready`
     - out
     - 1
     - Registered. The half beat transfers with valid and ready high, as in an
       ordinary handshake: the lane takes every half beat offered while
       `in_ready` is high, and the top holds a half beat that was not taken
       until `in_ready` is high. The lane raises `in_ready` only when it has
       room for the half beat of this cycle and one more.
   * - `in_data`
     - in
     - 256
     - Four tuples, tuple k in bits 64k+63:64k.
   * - `in_count`
     - in
     - 3
     - Valid tuples, 0 to 4, in tuples 0 upwards. A value above 4 is taken
       as 4.
   * - `in_last`
     - in
     - 1
     - Last half beat of the pass.
   * - `in_apply`
     - in
     - 1
     - On the first half beat of a pass: the pass takes the pending
       configuration (Apply, above). No effect on other half beats.
   * - `out_valid`
     - out
     - 1
     - A line is offered. Registered.
   * - `out_ready`
     - in
     - 1
     - The line transfers with valid and ready high, as in an ordinary
       handshake. The line holds until then. `out_ready` is not registered
       inside the lane: in the cycle after a transfer the port shows the next
       line or no line, never the one that was taken, so the top may take
       from the same lane in consecutive cycles. The top drives it from a
       register ANDed with its credit count, never from either lane's
       `out_valid`.
   * - `out_data`
     - out
     - 512
     - One line, slot k in bits 64k+63:64k.
   * - `out_count`
     - out
     - 4
     - Valid slots, 0 to 8, from slot 0.
   * - `out_dest`
     - out
     - 4
     - Partition of the line.
   * - `out_last`
     - out
     - 1
     - Last beat of the lane's pass.
   * - `scan_en`, `scan_in`, `scan_out`
     - in, in, out
     - 1, 2, 2
     - Scan. `scan_out` is tied low until the chains are inserted.

A half beat with count 0 and `in_last` clear has no effect. A half beat with
count 0 and `in_last` set ends the pass. At the end of a pass the lane sends its
remaining full lines, then its partial lines, and sets `out_last` on the last
of them. When the pass leaves no line to send at that point, `out_last` comes
on a beat with count 0, whose data and dest are zero.
