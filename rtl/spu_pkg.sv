// Bimini-SPU lane constants

package spu_pkg;

  // tuple and partition
  localparam int TUPLE_BITS = 64;
  localparam int KEY_BITS = 32;
  localparam int KEY_LSB = 32;
  localparam int ID_BITS = 4;
  localparam int PARTITIONS = 16;
  localparam int SHIFT_BITS = 5;

  // Empty batch positions carry this ID so that they sort after every valid tuple.
  localparam logic [ID_BITS-1:0] EMPTY_ID = 4'd15;

  // input half beat
  localparam int HALF_TUPLES = 4;
  localparam int HALF_BITS = HALF_TUPLES * TUPLE_BITS;
  localparam int HALF_COUNT_BITS = 3;

  // line buffer
  // These sizes serve the back half of the lane only.
  /* verilator lint_off UNUSEDPARAM */
  localparam int SLOTS = 8;
  localparam int LINES = 8;
  localparam int LINE_BITS = SLOTS * TUPLE_BITS;
  localparam int RAM_WORDS = PARTITIONS * LINES;
  localparam int RAM_ADDR_BITS = 7;
  localparam int SLOT_COUNT_BITS = 7;
  localparam int PARTITION_CAPACITY = SLOTS * LINES;
  /* verilator lint_on UNUSEDPARAM */

  // Size the scheduler queue from the credit loop of a BATCH 8 lane, the longest
  // of the three legal sizes. Counting clock edges from the one that spends a
  // credit to the first edge that can spend it again:
  //   1 batch former register to ID extract register
  //   3 sort network pipeline stages (6 compare stages, two per stage)
  //   1 sorted bus into the scheduler queue
  //   1 queue head taken by the fill-pointer stage, entry freed
  //   1 sched_credit pulse, registered after the entry is freed
  //   1 credit counter update, seen by the next dispatch
  // which is 8 edges, so 8 credits let the front dispatch a batch every cycle.
  // BATCH 4 has one sort stage less (7 edges). BATCH 16 has 5 sort stages but
  // dispatches at most one batch every 4 cycles (10 edges, 3 credits).
  localparam int SCHED_QUEUE_DEPTH = 8;

  // configuration ring frame
  localparam int RING_FRAME_BYTES = 6;
  localparam int RING_HOP_BITS = 4;
  localparam logic [2:0] RING_OP_WRITE = 3'd0;
  localparam logic [2:0] RING_OP_READ = 3'd1;
  localparam logic [2:0] RING_OP_APPLY = 3'd2;
  localparam logic [2:0] RING_OP_REFUSED = 3'd7;
  localparam logic [RING_HOP_BITS-1:0] RING_HOP_TAKEN = 4'd15;

  // lane ring registers
  localparam logic [7:0] LANE_REG_SHIFT = 8'h00;

endpackage
