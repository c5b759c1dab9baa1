// Scheduler queue

module sched_queue
  import spu_pkg::*;
#(
  parameter int BATCH = 8,
  localparam int RANK_BITS = $clog2(BATCH),
  localparam int RUN_BITS = $clog2(BATCH + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           in_valid,
  input  logic [BATCH*TUPLE_BITS-1:0]    in_data,
  input  logic [BATCH*ID_BITS-1:0]       in_id,
  input  logic [RUN_BITS-1:0]            in_count,
  input  logic                           in_last,
  output logic                           credit,

  output logic                           head_valid,
  output logic [BATCH*TUPLE_BITS-1:0]    head_data,
  output logic [BATCH*ID_BITS-1:0]       head_id,
  output logic [BATCH*RANK_BITS-1:0]     head_rank,
  output logic [BATCH-1:0]               head_mask,
  output logic [PARTITIONS*RUN_BITS-1:0] head_run,
  output logic                           head_last,
  input  logic                           pop
);

  localparam int DEPTH = SCHED_QUEUE_DEPTH;
  localparam int USED_BITS = $clog2(DEPTH + 1);
  localparam int ENTRY_BITS = BATCH * (TUPLE_BITS + ID_BITS + 1) + 1;
  localparam int ORDER_BITS = BATCH * (ID_BITS + 1);

  // mark valid positions
  logic [BATCH-1:0] in_mask;

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      in_mask[j] = RUN_BITS'(j) < in_count;
    end
  end

  // step one-hot pointers
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select;
  logic [DEPTH-1:0]     read_select_next;
  logic [USED_BITS-1:0] used;
  logic                 push;

  assign push = in_valid;
  assign read_select_next = {read_select[DEPTH-2:0], read_select[DEPTH-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      used <= '0;
      credit <= 1'b0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= read_select_next;
      end
      used <= used + USED_BITS'(push) - USED_BITS'(pop);
      credit <= pop;
    end
  end

  // write entries in place
  logic [ENTRY_BITS-1:0] in_entry;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  assign in_entry = {in_last, in_mask, in_id, in_data};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    cg_cell u_entry_cg (
      .clk     (clk),
      .en      (push & write_select[i]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_entry;
    end

    assign entry[i] = stored;
  end

  // read the head
  logic [ENTRY_BITS-1:0] head_entry;

  always_comb begin
    head_entry = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_entry = head_entry | ({ENTRY_BITS{read_select[i]}} & entry[i]);
    end
  end

  assign head_valid = used != '0;
  assign {head_last, head_mask, head_id, head_data} = head_entry;

  // Work out ranks and run lengths of the next head one cycle ahead, so that
  // the fill-pointer cycle takes them straight from flops. The next head is
  // the entry behind the head, or the incoming batch when there is none.
  logic [ORDER_BITS-1:0] stored_order;
  logic [ORDER_BITS-1:0] next_order;
  logic                  next_load;
  logic [BATCH-1:0]      next_mask;
  logic [ID_BITS-1:0]    next_id [BATCH];

  always_comb begin
    stored_order = '0;
    for (int i = 0; i < DEPTH; i++) begin
      stored_order = stored_order | ({ORDER_BITS{read_select_next[i]}} & entry[i][BATCH*TUPLE_BITS +: ORDER_BITS]);
    end
  end

  assign next_order = (used > USED_BITS'(1)) ? stored_order : {in_mask, in_id};
  assign next_load = pop | (~head_valid & push);

  always_comb begin
    next_mask = next_order[ORDER_BITS-1 -: BATCH];
    for (int j = 0; j < BATCH; j++) begin
      next_id[j] = next_order[j*ID_BITS +: ID_BITS];
    end
  end

  // Count equal IDs in a row below each tuple. The batch is sorted, so this
  // is its rank within its run.
  logic [BATCH-1:0]     same_as_below;
  logic [RANK_BITS-1:0] next_rank [BATCH];

  always_comb begin
    same_as_below[0] = 1'b0;
    for (int j = 1; j < BATCH; j++) begin
      same_as_below[j] = next_id[j] == next_id[j-1];
    end
  end

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      logic [BATCH:0] at_least;
      at_least = '0;
      at_least[0] = 1'b1;
      for (int k = 1; k <= j; k++) begin
        at_least[k] = at_least[k-1] & same_as_below[j-k+1];
      end
      next_rank[j] = '0;
      for (int k = 1; k <= j; k++) begin
        next_rank[j] = next_rank[j] | ({RANK_BITS{at_least[k] & ~at_least[k+1]}} & RANK_BITS'(k));
      end
    end
  end

  // count valid tuples per partition
  logic [RUN_BITS-1:0] next_run [PARTITIONS];

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      next_run[p] = '0;
      for (int j = 0; j < BATCH; j++) begin
        if (next_mask[j] && (next_id[j] == ID_BITS'(p))) begin
          next_run[p] = next_run[p] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      for (int j = 0; j < BATCH; j++) begin
        head_rank[j*RANK_BITS +: RANK_BITS] <= next_rank[j];
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        head_run[p*RUN_BITS +: RUN_BITS] <= next_run[p];
      end
    end
  end

  // check credits and sort order
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !pop && (used == USED_BITS'(DEPTH))));
      assert (!(pop && !head_valid));
      for (int j = 1; j < BATCH; j++) begin
        assert (!(push && in_mask[j]) || (in_id[j*ID_BITS +: ID_BITS] >= in_id[(j-1)*ID_BITS +: ID_BITS]));
      end
    end
  end

endmodule
