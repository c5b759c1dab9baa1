// Fill-pointer table

module fill_pointers
  import spu_pkg::*;
#(
  parameter int BATCH = 8,
  localparam int RANK_BITS = $clog2(BATCH),
  localparam int RUN_BITS = $clog2(BATCH + 1),
  localparam int DONE_BITS = $clog2((BATCH + SLOTS - 1) / SLOTS + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            head_valid,
  input  logic [BATCH*ID_BITS-1:0]        head_id,
  input  logic [BATCH*RANK_BITS-1:0]      head_rank,
  input  logic [PARTITIONS*RUN_BITS-1:0]  head_run,
  input  logic                            head_last,

  input  logic                            place_ready,
  output logic                            assign_fire,
  output logic [BATCH*3-1:0]              assign_macro,
  output logic [BATCH*RAM_ADDR_BITS-1:0]  assign_addr,
  output logic [PARTITIONS*DONE_BITS-1:0] assign_done,

  input  logic                            read_fire,
  input  logic [PARTITIONS-1:0]           read_select,
  input  logic                            read_full,
  input  logic                            pass_done,
  output logic [PARTITIONS*3-1:0]         write_offset,
  output logic [PARTITIONS*3-1:0]         read_line
);

  localparam int PTR_BITS = SLOT_COUNT_BITS;
  localparam logic [PTR_BITS-1:0] CAPACITY = PTR_BITS'(PARTITION_CAPACITY);

  // Slot counts run modulo 128 over a capacity of 64, so a full partition and
  // an empty one are told apart. free always equals CAPACITY - (write - read).
  logic [PTR_BITS-1:0] write_ptr [PARTITIONS];
  logic [PTR_BITS-1:0] read_ptr [PARTITIONS];
  logic [PTR_BITS-1:0] free [PARTITIONS];
  logic                barrier;

  logic [RUN_BITS-1:0] run [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      run[p] = head_run[p*RUN_BITS +: RUN_BITS];
    end
  end

  // check room for every run
  logic [PARTITIONS-1:0] room;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      room[p] = PTR_BITS'(run[p]) <= free[p];
    end
  end

  // Hold the first batch of a new pass until the emitter has read the last
  // line of the previous pass.
  assign assign_fire = head_valid & (&room) & ~barrier & place_ready;

  // place every tuple
  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      logic [ID_BITS-1:0] id;
      logic [5:0]         slot;
      id = head_id[j*ID_BITS +: ID_BITS];
      slot = write_ptr[id][5:0] + 6'(head_rank[j*RANK_BITS +: RANK_BITS]);
      assign_macro[j*3 +: 3] = slot[2:0];
      assign_addr[j*RAM_ADDR_BITS +: RAM_ADDR_BITS] = {id, slot[5:3]};
    end
  end

  // count lines completed per partition
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      logic [RUN_BITS+2:0] end_offset;
      end_offset = (RUN_BITS+3)'(write_ptr[p][2:0]) + (RUN_BITS+3)'(run[p]);
      assign_done[p*DONE_BITS +: DONE_BITS] = DONE_BITS'(end_offset >> 3);
    end
  end

  // prepare sums and the pass-end rounding
  logic [PTR_BITS-1:0]   write_sum [PARTITIONS];
  logic [PTR_BITS-1:0]   write_rounded [PARTITIONS];
  logic [PARTITIONS-1:0] read_here;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      write_sum[p] = write_ptr[p] + PTR_BITS'(run[p]);
      write_rounded[p] = {write_ptr[p][PTR_BITS-1:3] + 4'(|write_ptr[p][2:0]), 3'b000};
      read_here[p] = read_fire & read_select[p];
    end
  end

  // Apply the read first and the assignment last, because assign_fire is the
  // late signal. A partial line read empties its partition.
  logic [PTR_BITS-1:0] free_read [PARTITIONS];
  logic [PTR_BITS-1:0] write_next [PARTITIONS];
  logic [PTR_BITS-1:0] read_next [PARTITIONS];
  logic [PTR_BITS-1:0] free_next [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      free_read[p] = free[p];
      read_next[p] = read_ptr[p];
      if (read_here[p] && read_full) begin
        free_read[p] = free[p] + PTR_BITS'(SLOTS);
        read_next[p] = {read_ptr[p][PTR_BITS-1:3] + 4'd1, read_ptr[p][2:0]};
      end
      if (read_here[p] && !read_full) begin
        free_read[p] = CAPACITY;
        read_next[p] = write_ptr[p];
      end
      write_next[p] = assign_fire ? write_sum[p] : write_ptr[p];
      free_next[p] = assign_fire ? free_read[p] - PTR_BITS'(run[p]) : free_read[p];
      if (pass_done) begin
        write_next[p] = write_rounded[p];
        read_next[p] = write_rounded[p];
        free_next[p] = CAPACITY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        write_ptr[p] <= '0;
        read_ptr[p] <= '0;
        free[p] <= CAPACITY;
      end
      barrier <= 1'b0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        write_ptr[p] <= write_next[p];
        read_ptr[p] <= read_next[p];
        free[p] <= free_next[p];
      end
      if (pass_done) begin
        barrier <= 1'b0;
      end else if (assign_fire && head_last) begin
        barrier <= 1'b1;
      end
    end
  end

  // show pointers to the emitter
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      write_offset[p*3 +: 3] = write_ptr[p][2:0];
      read_line[p*3 +: 3] = read_ptr[p][5:3];
    end
  end

  // Check that an assignment writes its sums back at the edge that ends its
  // cycle, so the next batch reads them.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (!assign_fire || (write_next[p] == write_sum[p]));
        assert (free[p] == CAPACITY - (write_ptr[p] - read_ptr[p]));
        assert (free[p] <= CAPACITY);
        assert (!pass_done || (read_ptr[p] == write_ptr[p]) || read_here[p]);
      end
      assert (!(pass_done && assign_fire));
    end
  end

endmodule
