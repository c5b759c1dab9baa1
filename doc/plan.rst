Bimini-SPU specification
========================

Bimini-SPU is the tuple partitioning unit of the analytics accelerator. It
takes 64-bit tuples, each a 32-bit key in bits 63:32 and a 32-bit row ID in bits
31:0, and writes them out grouped into 16 partitions per pass. Two passes give
256-way fan-out. The block has four 512-bit AXI4-Stream inputs, four 512-bit
AXI4-Stream outputs and eight identical lanes. It is built in ASAP7 at 1.0 GHz
in two levels: the lane ``spu_lane`` is hardened once and placed eight times,
and the top ``bimini_spu`` holds the lanes with its own logic in a central
spine.

What you see at the ports and in the ring registers is specified in the
Bimini-SPU interface. The figures in this specification that were measured name
the run that measured them, and the others are derived or estimated as
stated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Levels
     - ``spu_lane`` (lane), ``bimini_spu`` (top)
   * - Clocks
     - ``clk`` (core, 1.0 GHz), ``ring_clk`` (configuration ring, 100 MHz,
       asynchronous to ``clk``)
   * - Resets
     - ``rst_n`` (core), ``ring_rst_n`` (ring), active low
   * - Modes
     - ``func`` and ``shift`` (scan shift, both clocks at 100 MHz, ``scan_en``
       1 and timed as a port)
   * - Lane instances
     - ``u_lane0`` to ``u_lane7``. Lanes 2i and 2i+1 form pair i.
   * - Sizing parameter
     - ``BATCH`` of ``spu_lane``, 4 (legal values 4, 8 and 16). It was
       planned at 8 and set to 4 after the first synthesis (see Lane
       outline). The top instantiates the lane with no override.
   * - Throughput figure
     - The workload run prints ``FIGURE lane_tuples_per_cycle``, the slowest
       lane's sustained rate.

Data flow
---------

Input stream i feeds pair i. The top's input slice registers each beat and
splits it in halves. Tuples 0 to 3 go to lane 2i and tuples 4 to 7 go to lane
2i+1, so a lane takes at most four tuples per cycle. TKEEP is turned into a
tuple count per half beat in the slice, and TLAST goes to both lanes.

In each lane the tuples are grouped into batches, tagged with their partition
ID, sorted stably by ID and written into a line buffer of eight 1R1W register-file
macros, one per slot of a 64-byte line. A partition owns eight lines of the
buffer. When a line is complete, the emitter reads it from all eight macros at
once and sends it to the top as one 512-bit beat with its partition and tuple
count.

The top's output merge for pair i sits in the spine between the two lanes and
takes one whole line per cycle. It offers the slot to one lane at a time from
a register, so that no lane's ``out_ready`` depends on a lane's ``out_valid``
in the same cycle: a waiting lane comes first, two waiting lanes take turns,
and the lane just taken keeps the offer. For pairs 0 to 2 the output FIFO
stands beside the merge, and its output register drives the stream pins
straight north over the upper lane. Pair 3 merges in the spine under the notch
floor, and its lines pass one haul register on the way to a FIFO under its
pins. The FIFO returns a credit for every line that leaves and expands TKEEP
from the tuple count into its output register.

::

   si_axis -> input_slice i -+-> u_lane 2i   -+-> output_merge i -> haul_stage i -> output_fifo i -> mi_axis
                             +-> u_lane 2i+1 -+         ^                                |
                                                        +------------ credits -----------+

The haul stage of pairs 0 to 2 has no register and is only wire.

The configuration ring is a byte-wide pipeline on ``ring_clk``. It runs from the
ring input pins through the top's node 0, then lanes 0 to 7, and back through an
exit register to the ring output pins.

Lane
----

The lane runs one batch per cycle at most. Every port is registered inside the
lane next to its pin, and ``out_ready`` feeds only the output skid control and
flops. The units below are listed in pipeline order, one module per file under
``rtl/`` and named after the module.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``lane_input``
     - Port registers, a two-entry input queue and the batch former. Dispatches a
       batch only against a scheduler-queue credit. A batch takes the
       ``in_apply`` bit of its first half beat.
   * - ``id_extract``
     - Tags every position with its ID and arrival index.
   * - ``sort_network``
     - Bitonic network, built from ``sort_stage`` (and ``sort_fold_stage`` for
       BATCH 16). Sorts ascending on {ID, arrival index}.
   * - ``sched_queue``
     - Holds sorted batches in flight, and works out each tuple's rank within
       its run and each run's length one cycle before the batch reaches the
       head.
   * - ``fill_pointers``
     - The fill-pointer table. Gives every tuple of the head batch its slot and
       applies the pass barrier.
   * - ``bank_scheduler``
     - One waiting place and two active places. Writes up to one tuple per
       macro per cycle and retires batches in order.
   * - ``lb_ram`` (eight)
     - Line buffer, one ``fakeregfile_128x64`` macro per slot.
   * - ``emitter``
     - Counts ready lines, reads one line per cycle and drives the output
       ports through a skid register.
   * - ``lane_ring_node``
     - Ring node on ``ring_clk`` with the SHIFT register and the apply
       request.
   * - ``lane_config``
     - Core side of the apply. Holds the pending and applied SHIFT, and
       applies the pending one at a pass whose first batch is flagged.
   * - ``lane_back``
     - Joins the scheduler queue, fill-pointer table, bank scheduler, line
       buffer and emitter.
   * - ``spu_lane``
     - Integrates the lane.

Common constants live in the package ``spu_pkg`` (tuple width 64, ID width 4,
16 partitions, 8 slots, 8 lines per partition, ``SCHED_QUEUE_DEPTH``, ring
frame fields). ``BATCH`` is a parameter of ``spu_lane`` that is passed down to
every unit that depends on it.

Wrappers
~~~~~~~~

Clock gates, synchronizers and the macro are used only through these wrappers.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Wrapper
     - Ports
     - Implementation
   * - ``cg_cell``
     - ``clk``, ``en``, ``test_en``, ``gclk``
     - Latch and AND for simulation. Synthesis maps it to
       ``ICGx1_ASAP7_75t_R`` with ``test_en`` on SE. ``test_en`` is tied to
       ``scan_en`` everywhere.
   * - ``sync_2ff``
     - ``clk``, ``d``, ``q``
     - Two flops with no reset, so a core reset never clears it.
   * - ``lb_ram``
     - ``clk``, ``write_enable``, ``write_addr[6:0]``, ``write_data[63:0]``,
       ``read_enable``, ``read_addr[6:0]``, ``read_data[63:0]``
     - One ``fakeregfile_128x64``. Both ``rclk`` and ``wclk`` are ``clk``, and
       ``wmask_in`` is tied to all ones.

The shipped simulation model of the macro has the wrong ports, so the project
simulates its own model in ``rtl/sim/fakeregfile_128x64.sv``. It has the LEF's
pin names (``rclk``, ``wclk``, ``ren_in``, ``wen_in``, ``raddr_in[6:0]``,
``waddr_in[6:0]``, ``wdata_in[63:0]``, ``wmask_in[63:0]``, ``rdata_out[63:0]``).
A write takes effect on a ``wclk`` edge with ``wen_in`` high, bitwise masked by
``wmask_in``. Read data is registered, so ``rdata_out`` changes after the ``rclk``
edge with ``ren_in`` high and holds while ``ren_in`` is low. The macro does not
define a read and a write of one address on the same edge, and ``lb_ram``
asserts that this never happens. The Liberty view gives 218 ps from ``rclk`` to
data and exists for the typical corner only.

Batches
~~~~~~~

A half beat is taken into the port registers when ``in_valid`` and
``in_ready`` are high. A count above 4 is taken as 4. A half beat of count 0
without ``in_last`` is dropped. ``in_ready`` is registered and looks two half
beats ahead (one at the pins, one in the port register), so the two-entry
queue never overflows.

The top's input slice drops such empty half beats before they reach a lane, so
inside ``bimini_spu`` the lane's own drop is never exercised. A fault in it
cannot show at the top's ports, and only the lane's testbench checks it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - BATCH
     - Batch forming
   * - 4
     - Every half beat is a batch.
   * - 8
     - Up to two half beats. A half beat with a count below 4, or with
       ``in_last``, closes the batch early, so a batch is one or two half beats.
   * - 16
     - Up to four half beats, closed early by the same rule. The folded
       network takes a batch every fourth cycle.

A half beat of count 0 with ``in_last`` gives an empty batch (count 0, last 1),
which ends the pass. Tuples of a batch are indexed 0 to BATCH-1 in arrival
order.

ID extract and the applied SHIFT
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ID is ``key[shift+3:shift]`` with ``key = tuple[63:32]``, where ``shift`` is
the applied 5-bit SHIFT. Key bits above bit 31 read as zero. Positions at or
above the batch count get ID 15 and keep their index, so they sort after every
valid tuple and a batch needs a count but no per-tuple valid bit. A tagged
tuple is 64 + 4 + log2(BATCH) bits, which is 70 at BATCH 4 and 71 at BATCH 8.

The pending SHIFT, captured from the ring, becomes the applied SHIFT only at a
pass whose first batch carries the apply flag. The first batch of a pass is the
first batch formed after a half beat with ``in_last`` or after a core reset,
and its flag is the ``in_apply`` bit of its first half beat, which travels with
the half beat through the port register and the queue. A flagged first batch is
already tagged with the pending value as it stands when the batch is formed. An
unflagged one keeps the applied SHIFT, and the flag of any later batch in the
pass is ignored. A core reset returns both the pending and the applied SHIFT
to 0.

Sort network
~~~~~~~~~~~~

The network is bitonic and sorts ascending on {ID, arrival index}, so tuples of
one ID keep their arrival order. It has log2(BATCH) x (log2(BATCH) + 1) / 2
compare stages, two per pipeline stage, and never stalls.

.. list-table::
   :header-rows: 1
   :widths: 15 25 30 30

   * - BATCH
     - Compare stages
     - Pipeline stages
     - Dispatch
   * - 4
     - 3
     - 2
     - every cycle
   * - 8
     - 6
     - 3
     - every cycle
   * - 16
     - 10
     - 2 fixed, then 4 steps on one working register
     - every fourth cycle

The network's output bus is the boundary between the front and the back of the
lane.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signal
     - Width
     - Meaning
   * - ``sorted_valid``
     - 1
     - A sorted batch this cycle.
   * - ``sorted_data``
     - BATCH x 64
     - Tuple at sorted position j in bits 64j+63:64j.
   * - ``sorted_id``
     - BATCH x 4
     - Its ID, 15 for empty positions.
   * - ``sorted_count``
     - $clog2(BATCH+1)
     - Valid tuples, in positions 0 to count-1.
   * - ``sorted_last``
     - 1
     - The batch ends the pass. It may have count 0.
   * - ``sched_credit``
     - 1 (back to the front)
     - One-cycle pulse for every scheduler-queue entry freed.

Scheduler queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The front starts with ``SCHED_QUEUE_DEPTH`` credits and spends one for every
batch that it dispatches, so the queue never overflows and the network never has to
stall. To dispatch a batch every cycle, the depth must cover the credit loop,
counted in clock edges from the edge that spends a credit to the first edge that
can spend it again. The queue is sized for BATCH 8, the longest loop of the
sizes that dispatch every cycle:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Edges
   * - Batch register to ID extract register
     - 1
   * - Sort network pipeline
     - 3
   * - Sorted bus into the scheduler queue
     - 1
   * - Head taken by the fill-pointer stage, entry freed
     - 1
   * - ``sched_credit`` registered
     - 1
   * - Credit counter updated, seen by the next dispatch
     - 1
   * - Total
     - 8

``SCHED_QUEUE_DEPTH`` is therefore 8. BATCH 4 has one sort stage less, so its
loop is 7 edges and the queue holds one entry more than it needs. BATCH 16 has
a loop of 10 edges but dispatches at most every fourth cycle, so it needs 3
credits.

Fill-pointer table
~~~~~~~~~~~~~~~~~~

The table holds 16 write pointers ``wp`` and 16 read pointers ``rp``. They are
slot counts modulo 128 (7 bits), so a full partition and an empty one are told
apart. A partition has 64 slots (8 lines of 8). Slot s of partition p is held
in macro s mod 8 at address {p[3:0], (s / 8) mod 8}.

For the batch at the head of the scheduler queue, the queue supplies each run's
length and each tuple's rank within its run. The table then does, in one cycle:

#. checks room for every run, ``wp[ID] + run - rp[ID] <= 64``,
#. gives each tuple the slot ``wp[ID] + rank``,
#. writes back ``wp[ID] + run`` for every ID.

If any run lacks room, the batch waits and every later batch waits behind it.
Because the read, the add and the write-back turn in one cycle, batches to one
partition can be assigned in consecutive cycles with no bubble, and each batch
takes the slots that directly follow the previous one's. The table also passes
to the bank scheduler, for each partition, how many lines the batch completes
(lines whose slot 7 it fills).

The pass barrier keeps a line from holding tuples of two passes. The batch
after one with last set waits at this stage until the emitter starts the read
of the previous pass's last beat. In that cycle every write and read pointer is
rounded up to the next multiple of 8. The output stages after the macros keep
their order, so no line of the new pass can leave ahead of the old pass's
``out_last``.

At that moment every partition is empty, and its write and read pointers take
the same value. The line on which a partition starts the next pass is
therefore invisible at the ports. A rounding that lands on any other line of
the partition, with both pointers equal, gives exactly the same output, so no
test can tell it from the specified one.

Bank scheduler
~~~~~~~~~~~~~~

The scheduler has one waiting place W, which holds an assigned batch, and two
active places. One active place holds the older batch O and the other the
younger batch Y.

In each cycle, for each macro m, the scheduler picks the oldest tuple that is
addressed to m and not yet written, looking at O before Y and, within a batch,
at the lower sorted position first. The picked tuples go to the write port
registers and reach the macros on the next edge. A batch is finished in the
cycle in which its last tuple is picked. A batch of count 0 is finished as soon
as it is active.

At the edge that ends a cycle:

- O retires if it is finished.
- Y retires at the same edge only if it is finished and O retires too. A
  finished Y otherwise waits for O.
- Freed active places are refilled from W, and the fill-pointer stage refills W
  at the same edge.

A freed place therefore writes again in the very next cycle, and the
fill-pointer stage can assign a batch every cycle. Up to two batches retire per
edge. At retirement each batch reports the lines that it completed to the
emitter, and a batch with last set reports the end of the pass. Retirement in
order matters because a line is complete only when every batch that wrote into
it has finished.

A Y that finishes in the same cycle as O retires at the same edge as it would
alone, so the lines and the pass end that it reports leave the lane with the
same latency from its last half beat. The lane's retirement testbench builds
this case with O in either place and compares it with a Y that finishes alone.

Emitter and output stage
~~~~~~~~~~~~~~~~~~~~~~~~

The emitter keeps a count of ready lines (complete and retired) for each of the
16 partitions. It reads one line per cycle, all eight macros at one address
{p, line}, choosing among partitions with ready lines round robin. ``rp[p]``
advances by 8 in the cycle of the read. The slots become free for the
fill-pointer stage only after that cycle, so a write never meets a read of the
same address.

After the batch that ends the pass has retired and all full lines are read, the
emitter reads each partition's partial line (``wp[p] != rp[p]``) with count
``wp - rp``, and marks the last line of the pass with ``out_last``. If no line
is left when the pass ends, it sends a beat with count 0, dest 0, data 0 and
``out_last``. The emitter skips the cycle in which the pass end is reported, so
the last read of the pass sees the final counts.

The report's valid bit is used only in that skip, ANDed with the pass end bit,
which is never set without it. The valid bit's value in any other cycle, its
reset value included, reaches no port and cannot be tested.

The emitter picks a line into a request register, which drives the macro read
in the next cycle in which there is room. Read data then passes the macro
output, a read register, a skid register and the port register. A read is
started only when at least one of the macro output, read and skid stages is
free, so every line already read has a place to go while ``out_ready`` is low.
When the picked partition's line is being read in the same cycle, the pick
steps to the next line. Slots beyond a line's count leave as zero.

Ring node and apply
~~~~~~~~~~~~~~~~~~~

``lane_ring_node`` implements the frame format and the SHIFT register of the
Bimini-SPU interface (section Configuration ring). It passes every byte on one
ring cycle later, replaces the data bytes of a read that it takes, and returns
writes and applies with OP 7 while an apply is in progress.

An apply crosses the clock domains with a four-phase handshake of levels.

#. The ring node raises ``apply_request`` and holds SHIFT.
#. ``lane_config`` passes the request through ``sync_2ff`` into ``clk``. An
   edge detector register follows the synchronized request, and a rising
   synchronized request captures SHIFT into the pending copy.
#. The acknowledge is the edge detector register's level, returned through
   ``sync_2ff`` into ``ring_clk``.
#. When the acknowledge has risen, the ring node drops the request. It refuses
   writes and applies until the acknowledge has fallen again.

The edge detector register has no reset and follows the request during a core
reset, and the synchronizer is not cleared by the core reset. A capture is
blocked only while the lane's ``rst_n`` is low, and the request reaches the
edge detector two ``clk`` edges after it rises, so an apply whose request
reaches a lane up to two ``clk`` cycles before that lane leaves reset may be
captured or discarded (at the top, from about the second ``clk`` edge after
``rst_n`` rises until the lanes leave reset). An earlier request is discarded.
Software applies again after the reset in either case. A ring reset drops the
request and the falling request captures nothing. A stale acknowledge left by
a ring reset counts as busy in the ring node, so a new request never rises
before the core has seen the old one fall.

The two lanes of a pair see an apply frame at least one ring cycle apart, so
the capture alone would let them start a pass with different SHIFT values. The
top therefore decides the pass at which a captured copy is used:

#. ``apply_notice`` counts the bytes of six-byte frames at the ring exit, as
   the nodes do, and raises a flag for one ring cycle when a header byte
   carries OP 2 (apply, not refused).
#. The flag crosses into ``clk`` through ``sync_2ff``, and its rising edge
   gives the four input slices a one-cycle notice.
#. Each slice marks the first beat of its stream's next pass, and both lanes
   of the pair receive the mark with their halves as ``in_apply``.

Every lane that acted on the frame has captured by the time the frame reaches
the exit, because a capture takes at most four core cycles and the frame needs
at least one ring cycle from a lane to the exit. The flag is raised for one
ring cycle rather than toggled, because a ring reset clears it, and a toggle
that a reset clears would look like a returned apply to the core. A frame lost
to a ring reset or refused by a lane marks nothing, and the lanes that captured
it keep their copy pending until a later apply comes back.

Clock gating and resets
~~~~~~~~~~~~~~~~~~~~~~~

Wide registers that load only with a valid beat or batch (port registers, queue
entries, batch and sort stages, scheduler places, write port registers, the
read, skid and port registers) are clocked through ``cg_cell``. All resets are
synchronous, because the ASAP7 scan flops have no asynchronous reset. The only
asynchronous resets are those of the two reset synchronizers at the top. Only
control state is reset, never a wide data register, except the output
description (``out_dest``, ``out_count``, ``out_last``), which is reset so that
no control output is unknown after reset. The lane ties ``scan_out`` low in the
RTL.

A gate that stayed open would load data that no valid bit marks. That costs
power, and for two of these registers it changes no port at all.

- The write port registers drive only the macros' write address and data pins,
  and a macro stores nothing while its write enable is low. A write port gate
  held open changes those pins on an idle macro.
- The haul register of pair 3 feeds only the output FIFO, which loads a line
  only with its valid bit. A haul gate held open changes nothing after it.

The testbenches see only the ports, so neither fault can be caught by a test.

Pipelining
~~~~~~~~~~

The usable part of a cycle at the slow corner is about 840 ps (see Timing
budget). An ASAP7 gate at SS takes roughly 25 to 40 ps, so a stage is held to
about 15 to 20 gate levels, which leaves room for wire delay. Two compare
stages of the sort network fit in one pipeline stage on this basis. The
fill-pointer turn (room check, add and write-back) takes its ranks and run
lengths straight from flops in the scheduler queue.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``input_slice`` (four)
     - Two beat entries used by both lanes of the pair, loaded on the
       registered TREADY and not on TVALID. Each lane has its own read
       pointer, and an entry is free once both lanes have taken their half.
       Counts the fully kept tuples up to the first gap and sets the stream's
       sticky unpacked flag. After an apply notice, marks the first beat of
       the next pass for ``in_apply``. A lane whose half of that beat is
       dropped gets the mark on its next half beat.
   * - ``output_merge`` (four)
     - Placed in the spine between the pair's lanes. Takes one line per cycle
       against credits, from the lane that a register offers the slot to (a
       waiting lane first, turns between two, the lane just taken otherwise).
       After one lane's ``out_last`` it offers only the other lane until the
       pair's TLAST.
   * - ``haul_stage`` (four)
     - Plain pipeline registers for the merged line on its way to the FIFO and
       for the credit coming back. Pairs 0 to 2 have none and pair 3 has one.
   * - ``output_fifo`` (four)
     - Beside the merge for pairs 0 to 2, under its pins at the top of the
       free column for pair 3. Holds lines as a tuple count and data, expands
       TKEEP into the output register and returns a credit for every line
       that leaves. TREADY drives only this FIFO.
   * - ``spu_top_resets``
     - Reset synchronizers (``reset_sync``) and the registered resets of the
       lanes and the top's units.
   * - ``ring_node0``
     - Node 0 with IDENT, STATUS and SCRATCH, and ``ring_in_ready``.
   * - ``ring_exit``
     - Output register of the ring.
   * - ``apply_notice``
     - Sees apply frames come back unrefused at the ring exit and gives the
       input slices a one-cycle notice in ``clk``.

The merge absorbs the first ``out_last`` of a pass when it carries no tuple, and
sends the second one with TLAST, so a pass ends with exactly one TLAST beat per
stream.

Output credit loop
~~~~~~~~~~~~~~~~~~

A pair sends one line per cycle only if its output FIFO holds as many lines as
the credit round trip in cycles. With S haul registers between the merge and
the FIFO, a line granted in cycle 0 reaches the FIFO in cycle S, enters the
output register at the end of that cycle and leaves in cycle S+1. Its credit is
registered in cycle S+2 and comes back through S-1 return registers, and the
merge can spend it in the cycle in which it arrives. The round trip is 2S+1
cycles for S of 1 or more, and 2 cycles for S = 0.

The top RTL sets S for each pair from the path between its merge and its
pins, so that no segment of it spans more than about 300 um. The pins of
pairs 0 to 2 stand on the north edge straight above their merges, about
100 um away across the upper lane and the north strip. That distance is
covered by wire from the FIFO's output register, so these pairs need no haul
register. Pair 3 merges in the spine under the notch floor, between lanes 6
and 7, and its pins stand in the free column between lane 5 and the notch.
Its line goes west along the spine to a haul register at the foot of the
column, about 130 um from the point between the two lanes, and then about
120 um north to the FIFO under the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 30 14 16 14 16

   * - Pair
     - Merge to FIFO, FIFO to pins
     - Haul registers S
     - Longest segment (um, placed)
     - Round trip (cycles)
     - FIFO lines
   * - 0
     - beside, about 100 um north
     - 0
     - 8
     - 2
     - 2
   * - 1
     - beside, about 100 um north
     - 0
     - 8
     - 2
     - 2
   * - 2
     - beside, about 100 um north
     - 0
     - 7
     - 2
     - 2
   * - 3
     - about 250 um, under the pins
     - 1
     - 121
     - 3
     - 3

The segments were measured between the centres of the merge's cells, the haul
register and the FIFO's slots in the placement of 20 December. That placement
rests on the lane's abstract, so they are estimates. On pair 3 they are 79 um
from the merge to the haul register and 121 um from the haul register to the
FIFO. The wire from an output register to its pin is not a segment of the
credit loop and is budgeted under Stream ports.

The credit register of each FIFO (``credit_return``) is placed midway between
the ``out_ready`` pins of its pair's lanes, and not beside the FIFO. A credit
reaches both lanes' ``out_ready`` through the merge's grant in the cycle in
which it arrives, and the lane needs ``out_ready`` early in the cycle. The
register's TREADY input has the time for the distance. For pair 3 this is
the spine just above the bottom row, between lanes 6 and 7.

The FIFO keeps one line in its output register and the rest in slots. An entry
stores a 4-bit count in place of 64 TKEEP bits.

Ring order and ring latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring runs from the pins through node 0, lanes 0 to 7 and the exit register.
A byte therefore passes 10 ring registers between ``ring_in_data`` and
``ring_out_data``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns (func), 10 ns (shift)
     - Every stream path, the lanes' core logic and the apply capture.
   * - ``ring_clk``
     - 10 ns
     - Ring nodes, the SHIFT registers and the ring pins. Asynchronous to
       ``clk``.

Both resets are asynchronous at the top pins. Each passes a two-flop
``reset_sync`` in its own domain, which asserts at once and releases on the
second edge, and then a root register. From the root, one more register drives
every lane and every top unit, so the whole core leaves reset in one cycle. The
merge and the output FIFO of a pair must leave reset together, because they
agree on the credit count. Counting ``clk`` edges after ``rst_n`` rises, the
lanes and the top's units leave reset on about the fourth (the first edge of the
synchronizer may miss the release), and ``s*_axis_tready`` rises one edge
later.

The ring side works the same way. Node 0, every lane node and the exit register
leave ring reset on the same ``ring_clk`` edge, and ``ring_in_ready`` rises one
edge after that. A lane's ring reset is thus delayed by no more ring cycles than
a byte takes to reach the lane, so a frame never meets a node that is still in
reset.

A reset of one domain alone behaves as follows.

- A core reset clears every stream path and every buffered tuple, returns
  the pending and applied SHIFT to 0 and clears the slices' unused apply
  marks. Ring registers keep their values, a frame on the ring is not
  disturbed, and no capture takes place when the reset ends.
- A ring reset clears the ring registers and every frame in flight, and drops
  an apply request without capture. The core keeps its applied SHIFT and
  traffic goes on.

No port accepts a transfer while the logic behind it is in reset:
``s*_axis_tready``, ``ring_in_ready`` and the lane's ``in_ready`` are all
registers that are held low by the reset of their own logic.

The crossings between the domains are the apply request and acknowledge
(``sync_2ff`` each way, with SHIFT held stable by the handshake), the four
STATUS flags into node 0 (``sync_2ff`` each) and the returned-apply flag into
the core (``sync_2ff``). The returned-apply flag stays high for a whole ring
cycle, ten core cycles, so the synchronizer never misses it. The reset
synchronizers stay off the scan chain ends.

Throughput
----------

A lane must sustain at least three tuples per cycle on uniform keys. Its input
is limited to four tuples per cycle, one half beat. The limit of the back end
is the bank scheduler: in a cycle each macro takes one tuple, and a batch whose
run lands several tuples on one macro needs several cycles. A scheduler that
writes one batch at a time needs as many cycles as its most loaded macro, which
is why the scheduler overlaps two batches and keeps a third waiting.

The scheduler model (``model/scheduler.py``) simulates the fill-pointer stage
and the bank scheduler at the admission timing of the RTL. The table gives the
rates that ``make model`` prints (seeds 1 to 5, one pass of 400,000 tuples a
run, counted after the first tenth, uniform keys). The first estimates are
given beside them.

.. list-table::
   :header-rows: 1
   :widths: 10 36 18 18 18

   * - BATCH
     - Scheduler
     - Estimate
     - Model, no input limit
     - Model, 4 tuples per cycle in
   * - 4
     - one active place, waiting place
     - 2.5
     - 2.48
     - 2.48
   * - 4
     - two active places, no waiting place
     -
     - 2.83
     - 2.83
   * - 4
     - two active places, waiting place (built)
     - 3.9
     - 3.69
     - 3.69
   * - 8
     - one active place, waiting place
     - 3.2
     - 3.18
     - 3.18
   * - 8
     - two active places, waiting place (built)
     - 5.2
     - 5.20
     - 4.00
   * - 16
     - two active places, waiting place (built)
     -
     - 6.69
     - 4.00

At BATCH 4, the size that is built, the scheduler sustains 3.69 tuples per
cycle (3.68 at the lowest seed), which meets the target with the waiting place
and misses it without (2.83). BATCH 8 would run at the input rate of 4 with
about 30% headroom, at 1.7 times the cell area (see Lane outline). The same run
checks every tuple and line of
passes with short and empty batches for early reads, late writes and mixed
lines, and finds none, while the two controls (retirement out of order, no
pass barrier) fail as expected.

The rates hold for long passes. Every pass ends with a drain at the pass
barrier. In the model's pass checks, whose passes average 20 batches, a BATCH 4
lane moves 151,996 tuples in 1,989 passes and 83,812 cycles (seed 1). At 3.685
tuples per cycle the same tuples need 41,247 cycles, so the model gives each
pass end (83,812 - 41,247) / 1,989 = 21 cycles. The top's RTL shows about 28
cycles for a pass end of one busy lane and about 39 when both lanes of the
pair are busy (``make sim-top-pass``, record "Pass end cost at the top"). A
pass of 10,000 tuples per lane (about 2,700 cycles) therefore loses about 1%,
or about 1.4% with both lanes of the pair busy.

On the output side, a pair sends at most one line per cycle, which is 8 tuples
per cycle for two lanes when lines are full. This matches the input rate of the
pair, so partial lines at pass ends and any stall of the output stream come
straight off the sustained rate.

The RTL's rate is measured by the workload runs of both testbenches, which keep
every input busy for a window of uniform keys and print the rate of the slowest
lane (``FIGURE lane_tuples_per_cycle``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Tuples per cycle
     - Window
   * - ``make sim-lane``, ``+test=workload``
     - 3.690
     - 2,000 cycles, one lane
   * - ``make sim-top``, ``+test=workload``
     - 3.605
     - 3,000 cycles, slowest of eight lanes (lanes 6 and 7). Lanes 0 and 1
       reach 3.663.

Both runs meet the target of 3 and agree with the model's 3.69 at BATCH 4. The
lanes of the top run up to about 2% below the lane alone. The two lanes of a
pair share each input beat and one output stream, so a stall of either lane
holds both.

Ports
-----

The ports and their behaviour are specified in the Bimini-SPU interface. Their
places follow the data flow.

.. list-table::
   :header-rows: 1
   :widths: 10 36 16 38

   * - Level
     - Ports
     - Edge
     - Placement
   * - top
     - ``si_axis_tvalid``, ``_tready``, ``_tdata[511:0]``, ``_tkeep[63:0]``,
       ``_tlast``, i = 0 to 3
     - south
     - Under lane 2i on M7, every second track clear of the M7 straps, tuple
       by tuple with each tuple's keep bits ahead of its data.
   * - top
     - ``mi_axis_tvalid``, ``_tready``, ``_tdata[511:0]``, ``_tkeep[63:0]``,
       ``_tdest[3:0]``, ``_tlast``
     - north, west of the notch
     - Streams 0 to 2 over the upper lane of their pair (lanes 1, 3 and 5) on
       M7 only, every second track clear of the M7 straps. Stream 3 in the free
       column between lane 5 and the notch on M5 and M7, every second track.
       TDEST first, then tuple by tuple with each tuple's keep bits ahead of
       its data, and TVALID, TREADY and TLAST between tuples 3 and 4.
   * - top
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_ready``, ``ring_in_data[7:0]``, ``ring_out_valid``,
       ``ring_out_data[7:0]``, ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - west
     - On M6 at a 1.28 um pitch, centred on the spine.
   * - lane
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_*``,
       ``ring_out_*``, ``in_valid``, ``in_ready``, ``in_data[255:0]``,
       ``in_count[2:0]``, ``in_last``, ``in_apply``, ``out_valid``,
       ``out_ready``, ``out_data[511:0]``, ``out_count[3:0]``,
       ``out_dest[3:0]``, ``out_last``, ``scan_en``, ``scan_in[1:0]``,
       ``scan_out[1:0]``
     - north (one long edge)
     - On M5. ``out_data`` above its macros, ``in_data`` over the middle
       half, handshakes and the core clock at the middle, the ring and chain
       0 at the west end, chain 1 at the east end.

The top has 2,316 input stream pins (4 x 579) on the south edge and 2,332
output stream pins (4 x 583) on the north edge. Under each lane the south edge
gives 132.5 um of M7 at a 0.128 um pin pitch, about 1,035 places, of which
about a quarter fall on the M7 straps, which leaves about 795 for 579 pins.
The north edge gives the same over each upper lane, and the floorplan of the
placement of 20 December counts 791 to 801 places there for 583 pins. The lanes
take M1 to M6, so an output pin over a lane must be on M7, and its wire runs
straight down the same track to the spine. The free column is 36.2 um wide
(x = 463.27 to 499.50 um) and gives 598 places on M5 and M7 in the same
floorplan for the 583 pins of stream 3, which leaves it almost full.

Floorplan
---------

Utilization is standard-cell area over the core area outside the macros. This
is the basis on which the lane is sized, and it differs from the sign-off
figure ``utilisation_pct``, which counts macros and taps too. The project's own
floorplan checks report utilization on the plan's basis.

Lane outline
~~~~~~~~~~~~

The base netlist must fill 44% of the lane, so that the final revision's 2,000
more cells land near 48% in the same outline. The plan sized the lane from an
estimate of 24,000 cells of about 0.14 um2. The outline is fixed once from the
synthesis of the base netlist, by the same arithmetic on the netlist's own
areas (``make lane-outline``, ``flow/spu_lane/outline.py``). The core stands one
row in from the north and south edges and four sites in from the east and west
edges.

The first synthesis at BATCH 8 came out at 46,683 cells, almost twice the
estimate. Of its cells 12,650 are flops (3,689 um2, more than half of the area),
and most of them hold batches in flight: the eight scheduler-queue entries, the
sort pipeline, the three scheduler places and the output stages, all of them
BATCH tuples wide. BATCH was therefore set to 4, which the requirements accept
when trial synthesis runs large, and the outline was fixed from the BATCH 4
netlist.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Step
     - Plan estimate
     - BATCH 8 synthesis
     - BATCH 4 synthesis (built)
   * - Standard cells
     - 24,000
     - 46,683
     - 27,129
   * - Cell area
     - 3,360 um2
     - 7,017.6 um2
     - 4,123.3 um2
   * - Core outside the macros, cell area / 0.44
     - 7,640 um2
     - 15,949 um2
     - 9,371 um2
   * - Macros inside the core
     - 2,250 um2
     - 2,214.7 um2
     - 2,214.7 um2
   * - Core area
     - 9,890 um2
     - 18,163.7 um2
     - 11,585.7 um2
   * - Core at 3:2
     - 121.8 x 81.2 um
     - 3,060 sites x 407 rows
     - 2,445 sites x 325 rows, 132.030 x 87.750 um
   * - Outline with the core margins
     -
     - 165.672 x 110.430 um
     - 132.462 x 88.290 um
   * - Final revision, 2,000 more cells
     - 47.6%
     - 45.9%
     - 47.2%, on the frozen netlist (Final revision, Size)

The macros are 8 x 8.36 x 33.6 um = 2,247 um2, of which the core margins leave
2,214.7 um2 inside the core. The final revision's figure is derived in
section Final revision (Size) from the frozen netlist and the estimate of the
hash logic, and it is the only synthesized figure for the final lane.

The first floorplan of the BATCH 4 lane (``make lane-floorplan``) reports
4,123.3 um2 of cells over 11,585.6 um2 of core less 2,215.0 um2 of macros,
which is 44.0%. After scan insertion and placement (``make lane-place``) the
lane holds 26,175 cells of 4,696.9 um2, which is 50.1% on the same basis, as
``scripts/check_lane_floorplan.py`` reports on that database. Most of the
growth is the scan flops. A ``SDFHx1`` takes 0.3645 um2 against 0.2916 um2 for
a ``DFFHQNx1``, which adds 7,872 x 0.0729 = 574 um2, or 6.1 points. Timing
repair adds the rest.

With the macros counted in utilization, 44% on the estimate would grow to only
(26,000 x 0.14 + 2,250) / 12,750 = 46% with the final revision, which is why
the plan's basis leaves the macros out.

Lane placement
~~~~~~~~~~~~~~

All lane ports lie on the north edge, on M5. The eight macros stand in a row
along the south edge in mirrored pairs. Slot 2j is placed MY and slot 2j+1 R0,
so the pin edges of a pair face a common channel and the backs of neighbouring
pairs abut. Slots 0 and 7 sit on the west and east edges.

The channel within a pair carries the pair's 2 x (64 read data + 80 write and
control) = 288 signals. M3 and M5 give 46.6 vertical tracks per um after the
straps, and half of them are kept for the cells in the channel, so the escapes
need 288 / 23.3 = 12.4 um. With the two 1.08 um pin-edge keep-outs the channel
must be at least 14.58 um. The four channels share the width that the macros
leave, (132.462 - 8 x 8.36) / 4, about 16.4 um each. Each macro also has a
1.08 um keep-out along its top edge.

The sort network sits in the middle band above the macros. The input and output
registers sit along the port edge. The bit order of the buses follows the slots,
so ``out_data[64k+63:64k]`` lies above macro k, and ``in_data`` is spread over
the middle half of the edge, where the sort network takes it.

Taps are placed every 25 um. The rows in the channels between the macros are
short, so the floorplan script checks every row against its own and its
neighbour's taps and adds a tap in the middle of any gap. The floorplan placed
1,915 taps and end caps and needed no added tap.

The lane has 813 signal ports. At the M5 pitch of 0.048 um the north edge has
2,759 tracks. The tracks over each pair of M5 supply straps, and 0.1 um either
side, are kept free of pins, because the vias that join the top rail to the
straps land within spacing of them, and the grid drops those vias beside a pin.
That leaves 2,454 tracks. Pins stand at least 2 tracks apart, so they need
1,626 tracks, 66% of those. The middle of the edge carries both ``in_data`` and
``out_data`` and is the densest part. The floorplan of 20 December placed every
pin within 1.83 um of its wanted place.

Top outline
~~~~~~~~~~~

The top is an L shape with its northeast corner notched for the decompression
engine, a third of the width by 40% of the height. The notch floor must clear
the south strip, a bottom lane and the spine, and that sets the height, not the
logic area. The top floorplan script derives the outline from the lane's LEF,
on the row grid (0.27 um) and the site grid (0.054 um).

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Step
     - Value
   * - South strip for the input port buffers
     - 6 um (6.21 um on the row grid)
   * - Bottom lane
     - 88.29 um
   * - Spine, at least
     - 60 um
   * - Notch floor, 6.21 + 88.29 + 60 on the row grid
     - 154.71 um
   * - Height, 154.71 / 0.6
     - 257.85 um
   * - Width, 1.08 + 43.2 + 5 x 132.462 + 4 x 10.8 + 1.08
     - 750.87 um
   * - Notch, width / 3 by height - notch floor
     - 250.29 um x 103.14 um (40.0%)
   * - Aspect ratio
     - 2.91 : 1

The width is five lanes, four channels of 10.8 um (under the 12 um limit), a
west margin of 43.2 um for the control logic and a core margin of 1.08 um on
each side. The bottom row holds lanes 0, 2, 4, 6 and 7 in R0. The upper row
holds lanes 1, 3 and 5 in MX, above lanes 0, 2 and 4, so each pair shares its
bus positions and all lane ports face the spine. The upper row ends at x =
463.28 um, 37.3 um short of the notch at x = 500.58 um. The upper lanes stand
at y = 154.98 um, 13.5 um below the core's north edge, so the spine is
60.48 um high under the upper row and 60.21 um under the notch floor.

The strip of 13.5 um between the upper row and the north edge (y = 243.27 to
256.77 um) holds the port buffers of the output streams beside their pins.
Without it those buffers would have no row within 88 um of a pin over an upper
lane. The strip is taken from the spine under the upper row, which carries no
merged lines east, so the die, the notch and the lanes' x positions stay as
derived above. The free column between lane 5 and the notch (x = 463.27 to
499.50 um, from the bottom row to the north edge) holds pair 3's haul register
at the height of the spine and its FIFO at the top, under the pins.

Each FIFO's output register takes TREADY 450 ps after the clock, and its
outputs must reach the pins within the output budget, so the floorplan holds
every output register under its own pin and the FIFO slots under the register
that they feed. For pairs 0 to 2 they fill the top of the spine under the
upper lane, beside the merge. For pair 3 the output registers fill the top of
the free column, and the slots stand at the top of the east spine, under the
notch floor, over a band 100 um wide from the column's west edge
(``column_storage_width``). With the slots in the column too, the column held
the FIFO, its registers, its 583 pins and the tree's gate copies, and global
route sent hundreds of nets on detours of over 100 um around it (record "Top,
third pass"). In the placement of 20 December the output registers took about
7 rows per pair under the upper lanes and 22 rows at the top of the column, the
slots 12 rows per pair under the upper lanes and 30 rows under the notch floor.
The haul register of pair 3 is held halfway along the path from the merge to
the FIFO's slots. These flops are held only through global placement.

The input slices' entry registers, two per input bit, are held at the foot of
the spine over the pins of their stream, in the order of the pins, and each
input's port buffer stands beside them. Every input pin's net then crosses its
lower lane as a single M7 wire, and the slice's fan-out to both lanes of its
pair stays in the spine. Left to wire length, placement put the slices in the
6.2 um strip beside the pins, so that their outputs crossed the lanes (record
"Top, second pass").

The top floorplan (``make top-floorplan`` on the BATCH 4 lane's abstract, in
the placement of 20 December) reports this outline, a die of 750.870 x
257.850 um with the notch floor at 60.0% of the height. Its spine is 60.21 um
high under the notch floor and 60.48 um under the upper row, its north strip
13.5 um, its free column 36.23 um wide, and its channels 10.77 to 10.82 um.

The top's own logic is small beside its outline. Its synthesis (``make
top-synth``, first run) gives 33,518 cells of 6,197.7 um2, of which 15,250 are
flops (the input slice entries, the output FIFOs and the haul registers, all of
them 512 bits or more wide). That is about 9% of the core outside the lanes,
(748.71 x 152.55 + 498.42 x 103.14) - 8 x 132.462 x 88.29 = 72,060 um2. Note
that the top's cell count is well above the estimate of 15,000 plus 5,000 for
the output FIFOs, and above the top's cell limit of 30,000.

Spine height
~~~~~~~~~~~~

The spine carries the input slices, the merges, the output FIFOs of pairs 0
to 2 and the escapes of the lane ports. The merged lines of pairs 0 to 2 cross
it only going north, and only pair 3's 522 wires (512 data, 4 count, 4 dest,
last and valid) run along it, about 130 um west under the notch floor to the
free column. The horizontal layers M4 (0.048 um pitch) and M6 (0.064 um pitch)
give 20.8 + 15.6, about 35 tracks per um of spine height, so that bus takes
522 / 35 = 15 um of tracks. The spine under the notch floor stays at 60 um,
because the notch floor sets the height of the die. Under the upper row it
is also 60 um, and the rest of the height is given to the north strip.

The input buses of the upper lanes cross the spine going north, and the
output streams of pairs 0 to 2 leave it going north over the upper lanes on
M7, so they take no horizontal tracks. Over the bottom row M7 carries the
input streams, and over the upper row it carries the output streams.

Power grid and IR drop
----------------------

In the lane, power comes on M1 and M2 rails under the cell rows, with M5 and M6
straps (pitch 5.4 um). The lane's supply pins are its M6 straps. Each macro
draws about 12 mA, and with the core pitch alone some macros had only one VDD
strap across their M4 rails. The macros therefore get M5 straps of their own at
half the core pitch (2.7 um), three VDD and three VSS straps over each macro,
joined to the M4 rails below and to the M6 straps above. The core M5 straps are
left out only over the macros and their top keep-outs. The top draws its own M1
and M2 rails and M7 straps (pitch 5.4 um) over everything, and joins the lane
straps from M6 to M7. The V6 cuts are spread to a 78 nm pitch, because the
default 34 nm spacing breaks the deck's 45 nm rule. The top has no M5 or M6
straps, to leave those tracks to the lane ports and the spine buses. Lanes route
M1 to M6 and the top M1 to M7, supplies included.

The static IR limit is 2% per rail. Each lane's drop is measured from its M6
strap pins and the top's drop ends at those pins, so the two add at a lane
cell. The limit is split equally.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Level
     - Share
     - Basis
   * - ``spu_lane``
     - 1.0%
     - The lane's own cells and 8 macros at about 8.5 mW each (68 mW), which
       is the Liberty view's figure on the workload with the planned 3 mW
       added.
   * - ``bimini_spu``
     - 1.0%
     - The top's cells and the current of all eight lanes, about 82 mW each
       on the workload (660 mW), macros included.

At the typical supply of 0.70 V each share is 7 mV. The power figures come from
the workload run on the final netlist, with the planned 3 mW added to each
macro. On the lane's third pass (20 December) sign-off read 82.4 mW, a drop of
0.75% on VDD and 0.93% on VSS, both at a group of clock cells east of macro 6,
and 2.5 mV at the macro pins.

Top grid
~~~~~~~~

The top's grid is sized for the current of the lanes. Each lane draws 82.3 mW
on the workload, which is 117.6 mA per rail at 0.70 V, through its 17 M6 supply
pins of each net. The top's M7 straps at a 5.4 um pitch cross each pin 24 or 25
times, depending on where the lane stands against the straps, so a lane has 408
or 425 crossings per net. A crossing has four V6 bar cuts of 0.288 x 0.032 um,
each of which the technology LEF counts as eight cuts, and at 8.2 ohm a cut a
crossing has 0.26 ohm. A pin, 0.288 um wide, has 1.32 ohm per um.

The lane draws its current along the whole length of its pins. Its own sign-off
run puts 13 to 16 mA on each of the six pins over the macros, 8 to 11 mA on the
seventh and at most 2.1 mA on each of the other ten, through 502 M5-to-M6 vias.
Spread over 408 crossings, 117.6 mA gives 0.29 mA a crossing on average. With
the lane's own current map the busiest crossing carries 1.62 mA, which is
0.42 mV across its cuts. Between two crossings the current runs in the lane's
own M6 pin, with the lane's M5 straps in parallel below it, so the top adds
little to the lane's drop.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Routed lane, 82.3 mW, macros at 3 mW more
     - VDD
     - VSS
   * - Fed at its own M6 pins (the lane's share)
     - 5.22 mV, 0.745%
     - 6.41 mV, 0.915%
   * - Fed only from the top's M7 straps, worst of the five lane positions
     - 5.40 mV, 0.772%
     - 6.60 mV, 0.943%
   * - Top's addition at the worst cell
     - 0.18 mV
     - 0.19 mV
   * - Top's largest addition at any cell
     - 1.35 mV, 0.19%
     - 1.32 mV, 0.19%
   * - Limit: lane and top, and the top's share
     - 14 mV (2%), 7 mV (1.0%)
     - 14 mV (2%), 7 mV (1.0%)

The two levels together stay under 1% per rail, within the specification's 2%,
and the top takes less than a fifth of its 1.0% at a lane. The figures come
from ``make measure-ir-top``, which draws the top's straps over the routed lane
at each lane's position (record "Top IR drop and the lane's lumped current").
It fails when the drop of lane and top at a cell exceeds 2%, or when the top's
addition at any cell exceeds 1.0%. The same straps feed the top's own cells
through their rail via stacks, where the IR group reads 4.78 mV on VDD and
3.40 mV on VSS on the seventh pass, also within the top's 7 mV.

The sign-off IR analysis does not read this drop at the lanes. It charges a
lane's whole current to one node, which it joins to the middle of each supply
pin, so 6.9 mA enters every pin on the lane's centre line and leaves through
the two nearest crossings. Its figure at a lane is therefore set by where the
centre line falls between two straps of the net (13.2 mV, or 1.88%, for lanes
2, 3 and 6, and 1.7 mV for a lane whose centre line lies under a strap), and
not by the grid or the lane's current map. Closing that figure with a regular
grid would need a 2.68 um pitch, whose strap columns leave 553 M7 tracks over a
lane for the 583 pins of an output stream. The IR group's reading at the top is
listed as a fault of the tool, and ``make measure-ir-top`` stands in for it at
the lanes.

Timing budget
-------------

At SS, 0.63 V and 100 C the 1000 ps period is divided as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - ps
   * - Period
     - 1000
   * - Setup uncertainty
     - 30
   * - 5% OCV on a path of about 800 ps
     - 40
   * - Flop clock-to-Q
     - 60
   * - Setup
     - 30
   * - Left for logic and wire, 1000 - 30 - 40 - 60 - 30
     - 840

Placed timing must come within 50 ps of closure to leave room for clock tree and
routing.

A macro read takes 218 ps from the typical-only Liberty view, derated by 10% to
240 ps at every corner. The emitter registers the read data before any logic,
so the macro path has 1000 - 30 - 40 - 240 - 30 = 660 ps for the wire from the
macro pins to the read register. This figure rests on a typical-only view and
is an estimate.

Stream ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Ports
     - External delay
     - Budget inside the top
   * - ``si_axis_*`` inputs
     - 450 ps
     - 1000 - 450 - 30 - 30, less about 25 ps OCV, about 465 ps for the port
       buffer and about 95 um of M7 (the south strip and a bottom lane) to
       the slice register in the spine.
   * - ``mi_axis_tready``
     - 450 ps
     - The same 465 ps, for the port buffer in the north strip, about 100 um of
       M7 over the upper lane and the FIFO control. For stream 3 the FIFO is
       under the pin, and the longest branch runs about 290 um to the credit
       register between lanes 6 and 7. Every TREADY port buffer is a BUFx6f,
       because it drives these long wires.
   * - ``mi_axis_*`` outputs
     - 500 ps
     - 1000 - 500 - 30 - 60, less about 25 ps OCV, about 385 ps for the
       wire from the FIFO output register and the port buffer in the north
       strip. For streams 0 to 2 that wire is about 100 um of M7 over the
       upper lane. For stream 3 the output register stands under the pin.
   * - ``si_axis_tready``
     - 500 ps
     - Driven by a register, so the same 385 ps.
   * - ring ports
     - 4 ns
     - 6 ns of the 10 ns ring period.

Lane ports
~~~~~~~~~~

Every lane port is registered inside the lane next to its pin, except
``out_ready``, which enables the output register directly, and the top's
side of each path is taken to be one register of the spine and 100 to 200 um
of buffered wire. The lane's port budgets are the project's own and are set in
the lane's functional constraints on this basis. At SS with LVT cells, a spine
register has a clock-to-output of 100 ps and a setup of 17 ps, and a 50 um
stage of wire with a BUFx4 takes 52 ps, so 200 um costs 208 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Budget
     - Derivation
     - Value
   * - Input, maximum
     - 100 + 208 = 308 ps, plus 5% variation
     - 330 ps
   * - Output, maximum
     - 208 + 17 = 225 ps, plus 5% variation
     - 240 ps
   * - Input, minimum
     - FF clock-to-output of 48 ps, no credit for wire
     - 50 ps
   * - Output, minimum
     - FF hold of 8 ps, no credit for wire
     - -10 ps
   * - Ring ports
     - as at the top
     - 4 ns each way

Inside the lane this leaves 1000 - 330 - 30 = 640 ps from an input pin to its
port register, less setup, and 1000 - 240 - 30 = 730 ps from a port register
to an output pin. The lane is therefore easy to close at its ports, and the
boundary paths are limited by the top's side.

Some paths on the top's side have logic between the wire and the register.
The output merge's grant drives the lanes' ``out_ready`` and depends on both
lanes' ``out_valid``. The input slice works out ``in_valid`` and ``in_count``
from the stored TKEEP bits, and takes ``in_ready`` into the logic of its own
TREADY register. The lane budgets do not cover this logic, so these paths must
be checked by flat timing across both levels.

Clock trees
-----------

Both levels build their trees with OpenROAD's tree builder, after placement,
on the flavour of the flops (LVT). The clock nets are estimated with the RC of
M5 (19 ohm/um on this kit's extraction rules), where the trees run, rather
than the platform's 51 ohm/um.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting
     - Derivation
   * - Leaf clusters of 20 flops within 30 um
     - A flop's clock pin is about 0.5 fF, so a cluster carries about 10 fF
       of pins and 8 fF of wire. A BUFx4 or BUFx8 drives that well inside the
       60 ps clock-pin slew allowed at TT.
   * - Buffers BUFx4, BUFx8 and BUFx12, root BUFx16f
     - The most drive for their input capacitance in the kit. The root drives
       the first level from the clock port's buffer.
   * - Leaf buffers within 10 um of their flops
     - The builder leaves a leaf buffer at its branch point, which on the gated
       write clocks stood up to 38 um from its flops. One such BUFx12 gave
       72.7 ps of clock-pin slew at TT after routing, where the placement
       estimate had 31 ps. A leaf buffer farther than 10 um from the centre of
       its flops is moved there with its dummy load before legalization, and
       the stage stops if any leaf ends more than 20 um away (half of a macro
       pair with its keep-outs, 9.4 um, is allowed for legalization).
   * - Clock gates sized to ICGx4
     - The builder puts the root of each gated branch at the centre of its
       flops, which can stand far from the gate. An ICGx1 then drove 15 fF at
       230 ps slew after routing; ICGx4 takes the same 2.2 fF at its clock pin.
   * - Register files on the free-running tree
     - The macros' clock pins are taken off the tree before it is built and
       each is hung behind a buffer of its own on the earliest nearby net of
       the free-running tree. Their paths have over 400 ps of setup slack,
       and clocking them early saves the hold buffers that their write pins
       (about 50 ps of hold) would need.
   * - Skew within 30 ps at the flops
     - The setup uncertainty of the specification.
   * - Port registers within 5% of the period (50 ps) of their mean arrival
     - The port budgets count from the registers' mean clock arrival at each
       corner, so the constraints are read again with the tree built
       (``clock_tree_built``) before repair.

The top's 18 clock gates each hold a 512-bit register spread along a slice or
a FIFO, so the top copies each gate once for every cluster of up to 20 of its
registers (576 gates in all), found by halving the register set along its
wider side, and places each copy at its cluster's centre. The gated part of
the tree is then one short net per copy. Hold repair after the top's tree may
add buffers up to half the instance count, because the stream inputs count
from the mean clock arrival with a minimum delay of 0 ps and need about one
hold buffer per 10 to 15 ps by which their port registers are clocked after
that mean.

The lane's mean insertion delay of ``clk`` is 289 ps at SS and 166 ps at FF
after its tree (``make lane-cts``, 20 December), and that of ``ring_clk`` 63
and 36 ps. The lane's Liberty views carry it in every arc from the
``clk`` pin, so the top sees a lane as a block whose ports switch that late
after its clock pin. The top's tree is balanced so that the lanes' clock pins
lead the top's own flops by that delay, and ``ring_clk`` gets a tree of its own,
since it is asynchronous to ``clk`` and its registers are few.

Each lane clock pin is taken off the clock net before the tree is built and
hung on the finished tree afterwards. Its target is the mean arrival of the
top's registers at SS less the lane's insertion delay. A pin with a tap within
80 um that meets the target takes the latest such tap and a BUFx12; a pin
without one takes the earliest net of the tree, with a BUFx12 every 100 um of
the way, and the difference is made up by BUFx4 delay buffers (about 20 ps
each) beside the pin. Three trim rounds set the delay buffers on the
placement estimate.

The lanes at the east end cannot be reached early enough from the west clock
port: in build B of the top's third pass, lane 7's ``clk`` pin was 700 um from
the port, its best tap arrived 110.9 ps after its target at the tree stage, and
179.8 ps after it on the final database, where the launch from lane 7 gave
-252.4 ps of setup at SS. The tree stage therefore delays each tree's root:
BUFx4 buffers between the clock port and the tree's root are added until the
farthest pin's best tap meets its target with 60 ps to spare. The spare ends as
delay buffers beside that pin, so that a trim on the routed wires can take
them out. The trim was tried in the ECO stage, where setup at SS went from
-21.9 to -74.4 ps (record "Whole run of commit f936920 (top, tenth pass)"),
and in the global route stage, where it went from -15.8 to -44.5 ps at lane
6's ``out_ready`` (record "Whole run of commit 4037c1c (top, thirteenth
pass)"), so the chains stay as the tree stage sets them.

ECO stage
---------

The ECO stage (``flow/bimini_spu/eco.tcl``, ``make top-eco``) stands between
the detailed route and the final stage. It mends the routed top in place: it
keeps every routed wire, and routes again only the nets of cells that are new,
resized or moved. Its steps, in order:

#. Nets that share a name with an instance are renamed, as the final stage
   renames them, and the routed top is extracted in a session of its own
   (``flow/bimini_spu/extract.tcl``), whose SPEF this session reads at every
   corner. The script gives the reasons: the SPEF reader drops a net whose
   name is an instance's, and the detailed router reached hundreds of
   thousands of violations in a session that had run the extraction.
#. The clock chain of each lane whose inputs miss hold is made faster, one
   cell at a time from the lane's clock pin, by swapping the cell to the SLVT
   flavour. A lane's chain is trimmed while the hold slack at its inputs is
   under 6 ps (``eco_lane_hold_target``), only while the setup slack at its
   inputs stays above 6 ps (``eco_lane_setup_floor``), and only while fewer
   output pins fall under 6 ps of hold (``eco_lane_output_hold_floor``) than
   half the input pins under the target. Input paths that fall under the setup
   floor are first made faster by swaps. A flavour swap keeps the cell's
   outline and pins, so that no wire changes.
#. The cells of every path under 5 ps of setup (``eco_setup_margin``) are
   swapped to SLVT, and those of every path under 5 ps of hold
   (``eco_hold_margin``) to RVT, each swap kept only where the other check
   allows it.
#. Unless ``ECO_INSERT_CELLS`` is 0, the loads of a register's clock net that
   lie more than 40 um from its driver, on a net that reaches over 100 um, move
   behind a new BUFx12 beside the driver, which the script gives as the cure
   for a register clock pin over the clock slew limit. Setup is then repaired by
   flavour swaps and sizing (5 ps), hold by buffers (5 ps, at most 0.5% more
   buffers, ``eco_hold_buffer_percent``), and setup once more. With
   ``ECO_INSERT_CELLS`` at 0 the stage's repairs are the swaps alone and it
   routes nothing.
#. The new and resized cells are legalized with every other cell locked.
#. Each net to route again keeps its own first guides, takes the guides of the
   nets that its pins came from, and gets the gcells around each pin on M1 to
   M7, so that a new buffer's net follows the net that it was cut from. Every
   other net keeps its wires. Swapped cells are put back on their first
   masters while the detailed router runs and swapped again after it, since
   the script records over a million router violations in a first iteration
   with swapped cells in the database. A pin that
   the router cannot reach (DRT-1231) has its cell's nets taken up and the
   router runs again, at most three times.
#. The database is written, then extracted again in a session of its own for
   the stage's reports.

Slew is not repaired: the script gives the reason that buffering a long net
routes it again over its whole length. Routing only the changed nets into the
kept wires failed in trials while the extraction ran in the router's own
session (record "Top ECO stage in place, on the routed top of commit fc1eacc
(sixteenth pass)"). The final revision's top runs the same stage on the base
top's routed database with the final lane's views.

Repair margins
--------------

After global routing the lane is repaired on global-route parasitics with
these margins, which are taken from what extraction showed against that
estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Margin
     - Basis
   * - 40% of the 320 ps slew limit
     - A buffer driving 26 gates across 30 um passed repair at a 20% margin
       and reached 331 ps once extracted, a rise of at least 29%.
   * - 20% of the capacitance limits
     - The worst extracted load is 13 fF against 23 fF.
   * - 15 ps of hold
     - Hold must keep 10 ps after routing, because flat timing at the top
       reads hold 4 to 6 ps worse than the lane alone, and routing moved hold
       by up to 5 ps against the estimate.

Hold is repaired twice. Legalizing the first round's buffers and routing their
nets again once took the worst endpoint from +10 to -12 ps at FF, so a second
round on the new routes repairs what is left.

Scan
----

Scan is full, with two chains per lane and four at the top, 20 in all. In
``shift`` mode both clocks run at 100 MHz. ``scan_en`` is 1 during shift and is
timed as a port in that mode, so sign-off checks its tree from the pin to every
SE pin and clock gate for setup and hold at the shift clock.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Owner
   * - 0 to 3
     - the top
   * - 4+2k and 5+2k
     - lane k

Scan insertion swaps every ``DFFHQNx1`` for a ``SDFHx1`` of the same name and
cuts each level's flops into chains by location, one strip of the core per chain
from west to east. ``SDFHx1`` has only an inverted output, so the data inverts
at every stage of a chain. On the placed lane the two chains hold 3,936 flops
each. Every clock gate has its test enable tied to ``scan_en``, so gated
registers shift. Where a chain changes clock domain, a lockup latch
(``DLLx1_ASAP7_75t_L``) is placed. The reset synchronizers and the ring
synchronizers stay off the chain ends. Scan ports stand in the RTL, with
outputs tied low until insertion.

Die areas at RTL freeze
-----------------------

The outlines are fixed at RTL freeze, and the final revision must fit the same
outlines with every pin where the base put it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Outline
     - Die area
   * - ``spu_lane``
     - 132.462 x 88.290 um, from 44% utilization of the base netlist on the
       plan's basis (44.3% on the frozen RTL's 27,295 cells)
     - 11,695.07 um2
   * - ``bimini_spu``
     - L shape, 750.870 x 257.850 um less the northeast notch of 250.290 x
       103.140 um
     - 167,796.92 um2

Final revision
--------------

The final drop adds hash mode to ID extract. Each ID bit becomes the parity of
the key ANDed with a 32-bit mask, and the four masks are ring registers. This
adds about 2,000 cells per lane and no pins, and leaves radix mode unchanged.
The base RTL and scripts stay as they are. The change is a patch that the build
applies to a copy, and it is signed off as the variant ``hash`` of each level,
with the base outline, pins and pin order frozen. On the plan's basis the
synthesized final lane fills about 47.2% of the frozen outline (see Size).

Everything from here to the end of this section belongs to the final revision
and to none of the base. In the final revision radix mode, SHIFT and every
other register, port and rule of the sections above stay exactly as they are,
cycle for cycle. The top does not change at all. It passes the new ring frames
like any other and sees a lane with the same pins. The findings of the review
of this section, and how each was settled, are listed in the Bimini-SPU design
review (section Review of the final revision).

Choosing hash mode
~~~~~~~~~~~~~~~~~~

Each lane gets seven ring registers in its node, next to SHIFT. MODE (address
0x01) holds the mode in bit 0, where 1 selects hash mode and 0 radix mode.
MASK0 to MASK3 (addresses 0x08 to 0x0B) hold the masks of ID bits 0 to 3.
These five reset to 0 on a ring reset, so a lane leaves a ring reset in radix
mode. LANE_STATUS (0x02) is read-only and shows in bit 0 (PENDING) that the lane
holds a captured configuration that it has not yet committed (see Apply of mode
and masks). REVISION (0x03) is read-only and reads 1. Access and read-back of
all seven are given in the Bimini-SPU interface (section Registers).

Software tells the revisions apart by reading REVISION. The base reads unused
addresses as zero, so the read returns 0 there, and it changes nothing in
either revision. IDENT keeps its value.

Software written for the base runs unchanged on the final revision while MODE
is 0 in every lane. While MODE is 0 the masks have no effect, so every apply
captures radix mode on the SHIFT that the software wrote, as in the base. Only
a ring reset or a write of 0 clears MODE. A core reset does not, so when base
software takes over from software that used hash mode, a ring reset must come
first, or the first apply of the base software captures hash mode.

The base testbenches access only the unused lane addresses 0x05 and 0x3C
(writes, the second to poll for the end of an apply), 0x21 and 0x37 (reads)
and 0x1F (a write that a ring reset cuts off). None of these is a new
register, so their vectors hold for the final lane as they stand.

A mode bit in the unused bits 7:5 of SHIFT was rejected. The base takes any
value in those bits and discards it, so software that writes SHIFT as a whole
word could turn such a lane to hash mode by accident.

ID function
~~~~~~~~~~~

In hash mode, ID bit n is the parity of ``key & MASKn``, where ``key`` is
tuple bits 63:32. SHIFT is held and applied as before, but hash mode does not
read it. Radix mode is a special case of the function. MASKn = 2^(s+n), or 0
where s+n is above 31, gives the radix ID of SHIFT s. A zero mask gives 0 in
its bit. Empty positions of a batch still get ID 15 and keep their index, and
the tagged tuple stays 70 bits wide at BATCH 4.

The function is linear over GF(2). On uniform keys the IDs are uniform
whenever the four masks are linearly independent, and the throughput of
section Throughput then holds as it stands. Masks that are not independent
(a zero mask, or two equal masks) use at most 8 partitions, as a skewed key
set does in radix mode.

Parity trees in ID extract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The hash sits in the same combinational stage as the SHIFT mux, between the
batch register of ``lane_input`` and the tagged register of ``id_extract``.
For each batch position and ID bit a tree of 32 two-input NANDs and 31 XOR2s
forms the parity in five XOR levels. Because 32 is even, the parity of the 32
NAND terms equals that of the AND terms, so the trees can be built from NAND2
without inverters. A mode mux per ID bit then picks the hash or the radix ID,
ahead of the mux that gives empty positions ID 15.

The select of the flagged pass (``take_pending``) picks the pending copy
rather than the applied one for the first batch of a flagged pass. In the
base it is an AND2 of ``pass_start`` and ``batch_apply`` that drives the five
SHIFT muxes. The final revision adds 129 mode and mask muxes to it, and the
buffer tree for 134 loads would then lie on every radix path. The select is
therefore a register. It is loaded on the edge that loads the batch's apply
flag, with that flag ANDed with the pass start that the batch will see, which
is ``batch_last`` when a batch is valid in that cycle and ``pass_start``
otherwise. It then equals ``pass_start & batch_apply`` in every cycle in which
``batch_valid`` is high, so the lane behaves cycle for cycle as with the AND2.
An assertion in ``lane_config`` checks this.

The select is held in 18 flops, a true and a complement copy for each group
of muxes: one group for the five SHIFT muxes, the MODE mux and the applied
copy's load enable, and eight groups of 16 mask muxes. No copy drives more
than 16 mux selects. Synthesis merges registers that have the same input, so
the copies carry the ``keep`` attribute.

No pipeline register is added. A batch reaches the sort network on the same
edge as in the base, the credit loop stays at 7 edges for BATCH 4 and 8 for
BATCH 8, ``SCHED_QUEUE_DEPTH`` stays 8 and the lane still takes a batch every
cycle. Latency and throughput are those of the base.

The stage has 900 ps at SS from the launching clock edge to the setup of the
tagged register, which is the 840 ps for logic and wire of section Timing
budget and its 60 ps of clock-to-output. The paths are counted from the
launching flop's clock pin, because the select copies drive more load than an
ordinary flop. Each cell's delay and output transition are read from the kit's
SS LVT Liberty tables by bilinear interpolation, worst over its arcs and over
rise and fall, and each transition is carried into the next cell. The clock
reaches the flops with a 40 ps transition, and the flops are ``SDFHx1`` as
after scan insertion. A net's load is the input pins that it drives plus
0.173 fF/um of wire (the platform's signal wire figure), over 5 um within one
tree or barrel and over 20 um for a net that reaches all four positions.
``scripts/hash_stage_paths.py`` prints these figures.

.. list-table::
   :header-rows: 1
   :widths: 52 14 17 17

   * - Path, launching clock pin to tagged register
     - Levels after the flop
     - Delay (ps)
     - Left of 900 ps
   * - Base, radix: select AND2, SHIFT select mux, three buffer levels, five
       mux levels, empty-ID mux
     - 11
     - 492
     - 408
   * - Final with the AND2 select, radix: the select AND2 and three buffer
       levels for 134 muxes, then the base path and the mode mux
     - 15
     - 629
     - 271
   * - Final with the AND2 select, hash: the same select tree, mask select
       mux, NAND2, five XOR2 levels, mode mux, empty-ID mux
     - 13
     - 612
     - 288
   * - Final, radix: SHIFT select copy, SHIFT select mux, three buffer
       levels, five mux levels, mode mux, empty-ID mux
     - 11
     - 513
     - 387
   * - Final, hash: mask select copy, mask select mux to four positions,
       NAND2, five XOR2 levels, mode mux, empty-ID mux
     - 9
     - 534
     - 366
   * - Final, hash from a key bit: NAND2, five XOR2 levels, mode mux,
       empty-ID mux
     - 8
     - 434
     - 466
   * - Final, mode: SHIFT select copy, MODE select mux, one buffer to the 16
       mode muxes, mode mux, empty-ID mux
     - 4
     - 272
     - 628

With the AND2 select the radix path would grow by 137 ps. With the registered
copies the worst path is the hash path from a mask select copy, 42 ps longer
than the base's worst path, and the stage stays within the 15 to 20 levels
that section Pipelining allows. An XOR2xp5 level takes 45 to 46 ps here
against 36 to 38 ps for a mux level of the barrel, so the trees are slower
per level than the barrel. If synthesis needs the time, groups of 8 mask muxes
per copy take about 23 ps off the hash path for 16 more flops, and the mode
mux and the empty-ID mux can be merged into one AO222 level. These figures
are estimates from the Liberty tables. No synthesis or timing run of the final
revision has been made.

Floorplan
~~~~~~~~~

The trees sit with ``id_extract`` between the input port registers and the
sort network, behind the ``in_data`` pins over the middle half of the north
edge, which is the most crowded part of the lane. Each key bit now drives four
NAND2s beside its barrel inputs. The pending and applied copies are placed
next to the trees, because each mask bit fans out to every position, and each
select copy stands beside its group of muxes. The ring registers stay with the
ring node at the west end, and the 134 bits of the capture cross from there to
the core copies. Every path between the two clocks is already bounded by one
core period in the lane's functional constraints, so these wires need no new
exception. The ``hash`` variant's sign-off configuration declares MODE and the
masks as a qualified crossing into the pending copy, as it does for SHIFT, and
the pending flag as a crossing through a synchronizer into the ring domain.

Apply of mode and masks
~~~~~~~~~~~~~~~~~~~~~~~

Mode and masks move exactly as SHIFT does today (section Ring node and apply),
as one configuration of 134 bits held in three places.

.. list-table::
   :header-rows: 1
   :widths: 20 18 32 30

   * - Copy
     - Domain
     - Contents
     - Loaded
   * - Ring registers
     - ``ring_clk``
     - SHIFT, MODE, MASK0 to MASK3
     - by a ring write
   * - Pending copy
     - ``clk``
     - the same 134 bits
     - all together, on the rising synchronized apply request
   * - Applied copy
     - ``clk``
     - the same 134 bits
     - all together, at the first batch of a pass that carries the apply
       flag

The ring node refuses writes to every lane address while an apply is in
progress, so the five new registers are as stable as SHIFT during the
capture. The first batch of a flagged pass is tagged with the pending copy in
the cycle in which that copy becomes the applied one, as for SHIFT. Mode and
masks therefore change together, at the first half beat of a marked pass, and
every tuple of a pass uses one configuration. Both lanes of a pair take the
same mark, so they switch on the same beat, with the exception for a second
apply given below.

A flag in the core shows that the lane holds a pending copy that it has not
committed. It is set on the edge of a capture and cleared on the edge at
which the applied copy takes the pending one. When both fall on the same edge
the flag stays set, because the new capture is still uncommitted. A core reset
clears the flag and a ring reset leaves it. It reaches the ring node through a
``sync_2ff`` and reads as PENDING, bit 0 of LANE_STATUS.

Each lane of a pair commits when it forms the first batch of the marked pass,
and a lane that its output holds back forms that batch later than the other.
An apply captured in between is committed by the late lane only, so the pair
runs that pass with two configurations. The base has the same gap for SHIFT.
Software therefore sends a second apply only after the first has come back
unrefused and PENDING reads 0 in both lanes of every stream that carries
traffic. A read sent after the apply frame has come back always sees the flag
of a lane that captured that apply and has not committed it, because the
apply header and then the read pass the whole ring of ten registers between
the capture and the read, and the flag needs at most three ring cycles to
show.

A ring reset during an apply drops the request of every lane that has not yet
captured. A lane that has captured keeps its pending copy, and its PENDING
stays 1. The next apply frame that comes back unrefused marks every stream,
whichever node it was addressed to, and such a lane then commits the old copy
at its marked pass. After a ring reset, software therefore writes the
configuration of every lane that it uses and sends a broadcast apply, again
until it comes back unrefused, before it applies to single lanes. The
broadcast replaces every pending copy. The same holds for SHIFT in the base.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 22 16

   * - Reset alone
     - Ring registers
     - Pending copy
     - Applied copy
     - PENDING
   * - ``ring_rst_n``
     - SHIFT, MODE and masks to 0
     - kept
     - kept
     - kept
   * - ``rst_n``
     - kept
     - SHIFT 0, radix mode, masks not reset
     - SHIFT 0, radix mode, masks not reset
     - 0

The masks of the two core copies have no reset. Radix mode never reads them,
and the only way back to hash mode is a capture, which loads all 134 bits at
once, so no output can show a reset value there. The select copies have no
reset either, because they are loaded with the first half beat of every batch
and read only while a batch is valid. After a core reset the lane partitions
in radix mode on SHIFT 0, and an apply alone brings back the configuration
held in the ring registers. After a ring reset the core keeps its mode and
masks, and an apply without new writes captures radix mode on SHIFT 0.

Size
~~~~

The estimate counts cells of the kit's library at their Liberty areas, before
scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 46 30 12 12

   * - Part
     - Cells
     - Count
     - um2
   * - Parity trees, 4 positions x 4 ID bits
     - 512 NAND2xp5, 496 XOR2xp5
     - 1,008
     - 95.0
   * - Mode mux
     - AO22x1
     - 16
     - 2.1
   * - Ring registers MODE and MASK0 to MASK3
     - 129 flops, 129 reset ANDs, 17 clock gates
     - 275
     - 53.4
   * - Ring read-back of the new registers
     - AO222 trees and decode
     - 90
     - 13.0
   * - Pending flag, LANE_STATUS and REVISION
     - 3 flops, set, clear and decode gates
     - 10
     - 1.4
   * - Pending copy
     - 129 flops, mode reset, 2 clock gates
     - 132
     - 38.2
   * - Applied copy
     - 129 flops, mode reset, 2 clock gates
     - 132
     - 38.2
   * - Pending or applied select
     - 129 AO22x1, 18 select copies, their next value and clock gate
     - 153
     - 22.9
   * - Key bit buffers, at most
     - BUFx2
     - 128
     - 9.3
   * - Total
     -
     - 1,944
     - 273.5

This agrees with the specification's estimate of about 2,000 cells.

Utilization is taken on the plan's basis over the 9,371 um2 of core outside
the macros. The frozen base netlist (27,295 cells) fills 44.3% at floorplan
(``make measure-lane`` on the lane's fourth pass), which is about
0.443 x 9,371 = 4,151 um2. The synthesized final lane then fills
(4,151 + 273.5) / 9,371 = 47.2%, near the 48% that the specification asks
for. This is the final revision's one synthesized figure, and section Lane
outline refers to it.

Scan replaces 408 more flops, which adds 408 x 0.0729 = 29.7 um2. The BATCH 4
netlist before the freeze placed at 50.1%, which is its synthesized 44.0% and
6.1 points of scan, so timing repair added nothing net there. On the same
basis the frozen netlist with the 7,876 flops of its two chains places at
about (4,151 + 574) / 9,371 = 50.4%, and the final lane at about
(4,151 + 574 + 273.5 + 29.7) / 9,371 = 53.7%. That is about 0.3 points
(32 um2) under the 54% upper bound of the lane's placed floorplan check, so
timing repair has almost no room. The key bit buffers are counted at their
most.

Modules that change
~~~~~~~~~~~~~~~~~~~

The patch changes only these modules. The lane keeps its ports, and no
module is added.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Change
   * - ``spu_pkg``
     - Addresses of MODE, MASK0 to MASK3, LANE_STATUS and REVISION, the mask
       width and the revision value.
   * - ``lane_input``
     - Passes the load of a batch's first half beat and its apply flag to
       ``lane_config``.
   * - ``lane_ring_node``
     - The five registers, their writes and reads, the reads of LANE_STATUS
       and REVISION, the synchronizer of the pending flag, and the values to
       the core.
   * - ``lane_config``
     - Pending and applied copies of mode and masks, the registered select
       copies with their assertion, and the pending flag.
   * - ``id_extract``
     - Parity trees and the mode mux.
   * - ``spu_lane``
     - Wiring between these modules.

Verification
~~~~~~~~~~~~

Every run of both testbenches must pass on the final revision as it stands,
in radix mode, with the vectors of the base. The final revision adds the runs
below, which must pass on the RTL and on the netlists of the ``hash`` variant.
Their expected lines come from the reference model, so a swapped mask bit in
any tree fails the runs that use random masks. In radix mode with zero masks
no tree switches, so the hash workload runs give the activity for the
variant's power and IR-drop runs.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Run
     - What it must cover
   * - ``spu_lane_tb +test=hash_ring``
     - Reset values, writes and reads of MODE and MASK0 to MASK3, MODE bits
       31:1, LANE_STATUS and REVISION read-only, the base's unused addresses
       still reading zero, and writes refused during an apply while reads
       are answered.
   * - ``spu_lane_tb +test=hash_apply``
     - Mode and masks that change together at a marked pass, a running pass
       that keeps its configuration, two captures before one marked pass,
       PENDING from the capture to the commit, and random, zero and
       dependent masks.
   * - ``spu_lane_tb +test=hash_reset_core``
     - A core reset alone in hash mode, in mid-traffic and during an apply,
       with a half beat and a ring access in the first cycle after it ends.
   * - ``spu_lane_tb +test=hash_reset_ring``
     - A ring reset alone in hash mode, in mid-traffic and between a capture
       and its commit (PENDING kept), with a ring byte in the first cycle
       after it ends.
   * - ``spu_lane_tb +test=hash_workload``
     - Four independent masks on uniform keys, printing ``FIGURE
       lane_tuples_per_cycle``, which must be at least 3.
   * - ``bimini_spu_tb +test=hash_ring``
     - Broadcast writes and reads of the new registers, and REVISION and
       LANE_STATUS of every lane.
   * - ``bimini_spu_tb +test=hash_apply``
     - Broadcast applies at pass ends with traffic on all four streams,
       different masks at each apply, and one configuration per pass in both
       lanes of every pair.
   * - ``bimini_spu_tb +test=hash_pending``
     - One lane of a pair held back by its output while the other starts the
       marked pass: PENDING read in both lanes, a second apply sent only once
       both read 0, and the split pass of the interface's meeting case when
       the second apply comes early.
   * - ``bimini_spu_tb +test=hash_ring_reset``
     - A ring reset while a broadcast apply is between lanes, PENDING read in
       every lane, and the broadcast apply after the reset that brings every
       lane to one configuration.
   * - ``bimini_spu_tb +test=hash_reset_core``, ``+test=hash_reset_ring``
     - Each reset alone in hash mode, in mid-traffic, with an access at every
       port in the first cycle after it ends.
   * - ``bimini_spu_tb +test=hash_workload``
     - Independent masks in every lane on all four streams, printing ``FIGURE
       lane_tuples_per_cycle`` (at least 3), and the activity for the power
       and IR-drop runs.

Reference model
~~~~~~~~~~~~~~~

``model/spu_model.py`` holds hash mode. ``LaneModel.apply`` takes a mode and
four masks beside SHIFT, with radix mode and zero masks as defaults, and sets
the lane's pending flag, which the commit at a marked pass clears. Each
finished pass records its configuration in ``config_of_pass``.
``TopModel(revision="final")`` adds the five registers, LANE_STATUS and
REVISION to the lane nodes. ``TopModel.hold_lane`` keeps one lane from forming
batches, as a full partition does, while its half beats wait in order with
their marks. The default revision is ``"base"``, in which these addresses stay
unused, so the base's cases and tests come out as before (``make cases``
writes the same 44 files). ``tests/test_hash.py`` checks the ID function
against a direct parity count, a one-bit mask against radix, zero masks, masks
and mode that change at a marked pass, a pair that switches on one beat,
read-back, the read-only registers, the base testbenches' unused addresses,
the pending flag, the held-back lane of a pair, a ring reset during a
broadcast apply, and each reset alone. Each of these planted model faults
fails at least one of the tests: reversed ID bits, row bits in the key, a
capture that applies at once, masks kept through a ring reset, a flag that a
capture does not set or a commit does not clear, a flag kept through a core
reset, captured copies dropped by a ring reset, REVISION reading 0, and a
held lane that forms its batches anyway.

Open points
~~~~~~~~~~~

- The ID function is the one the specification names. The database partner
  has not approved the hash, so it can still change before the final drop.
- The timing and size above rest on Liberty tables and estimated wire. The
  final revision's synthesis must confirm the stage, and its placement the
  utilization, which leaves about 0.3 points under the check's bound.
- The masks of the core copies have no reset. A gate-level simulation sees
  them unknown until the first apply, and a mode mux that synthesis maps
  pessimistically could let that reach an ID in radix mode. Resetting both
  copies would cost about 260 cells.
- The base has no PENDING flag, so software that drives the base can still
  split a pass with a second apply while one lane of a pair is held back.
