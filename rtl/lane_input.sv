// Lane input queue and batch former

module lane_input
  import spu_pkg::*;
#(
  parameter int BATCH = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [HALF_BITS-1:0]           in_data,
  input  logic [HALF_COUNT_BITS-1:0]     in_count,
  input  logic                           in_last,
  input  logic                           in_apply,

  input  logic                           sched_credit,

  output logic                           batch_valid,
  output logic [BATCH*TUPLE_BITS-1:0]    batch_data,
  output logic [$clog2(BATCH+1)-1:0]     batch_count,
  output logic                           batch_last,
  output logic                           batch_apply
);

  localparam int HALVES = BATCH / HALF_TUPLES;
  localparam int FILL_BITS = (HALVES > 1) ? $clog2(HALVES) : 1;
  localparam int QUEUE_DEPTH = 2;
  localparam int CREDIT_BITS = $clog2(SCHED_QUEUE_DEPTH + 1);
  localparam int COUNT_BITS = $clog2(BATCH + 1);

  // The folded BATCH 16 network takes a new batch every fourth cycle.
  localparam int DISPATCH_INTERVAL = (BATCH == 16) ? 4 : 1;
  localparam int GAP_BITS = 2;

  // register the ports
  logic                       port_valid;
  logic [HALF_BITS-1:0]       port_data;
  logic [HALF_COUNT_BITS-1:0] port_count;
  logic                       port_last;
  logic                       port_apply;
  logic                       port_clk;

  cg_cell u_port_cg (
    .clk     (clk),
    .en      (in_valid),
    .test_en (scan_en),
    .gclk    (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= in_data;
    port_count <= in_count;
    port_last <= in_last;
    port_apply <= in_apply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & in_ready;
    end
  end

  // clamp count and drop empty half beats without last
  logic [HALF_COUNT_BITS-1:0] port_count_clamped;
  logic                       port_useful;

  assign port_count_clamped = (port_count > HALF_COUNT_BITS'(HALF_TUPLES)) ? HALF_COUNT_BITS'(HALF_TUPLES) : port_count;
  assign port_useful = port_valid & ((port_count != '0) | port_last);

  // queue half beats, bypassed when empty
  logic [HALF_BITS-1:0]       queue_data [QUEUE_DEPTH];
  logic [HALF_COUNT_BITS-1:0] queue_count [QUEUE_DEPTH];
  logic                       queue_last [QUEUE_DEPTH];
  logic                       queue_apply [QUEUE_DEPTH];
  logic                       queue_write_ptr;
  logic                       queue_read_ptr;
  logic [1:0]                 queue_used;
  logic [1:0]                 queue_used_next;
  logic                       queue_empty;
  logic                       queue_push;
  logic                       queue_pop;

  logic                       head_valid;
  logic [HALF_BITS-1:0]       head_data;
  logic [HALF_COUNT_BITS-1:0] head_count;
  logic                       head_last;
  logic                       head_apply;
  logic                       head_take;

  assign queue_empty = (queue_used == '0);
  assign head_valid = !queue_empty | port_useful;
  assign head_data = queue_empty ? port_data : queue_data[queue_read_ptr];
  assign head_count = queue_empty ? port_count_clamped : queue_count[queue_read_ptr];
  assign head_last = queue_empty ? port_last : queue_last[queue_read_ptr];
  assign head_apply = queue_empty ? port_apply : queue_apply[queue_read_ptr];

  assign queue_push = port_useful & !(queue_empty & head_take);
  assign queue_pop = !queue_empty & head_take;

  always_comb begin
    queue_used_next = queue_used;
    if (queue_push & !queue_pop) begin
      queue_used_next = queue_used + 2'd1;
    end else if (!queue_push & queue_pop) begin
      queue_used_next = queue_used - 2'd1;
    end
  end

  // store queue entries
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    logic entry_clk;

    cg_cell u_entry_cg (
      .clk     (clk),
      .en      (queue_push & (queue_write_ptr == 1'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [HALF_BITS-1:0]       entry_data;
    logic [HALF_COUNT_BITS-1:0] entry_count;
    logic                       entry_last;
    logic                       entry_apply;

    always_ff @(posedge entry_clk) begin
      entry_data <= port_data;
      entry_count <= port_count_clamped;
      entry_last <= port_last;
      entry_apply <= port_apply;
    end

    assign queue_data[e] = entry_data;
    assign queue_count[e] = entry_count;
    assign queue_last[e] = entry_last;
    assign queue_apply[e] = entry_apply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr <= 1'b0;
      queue_used <= '0;
    end else begin
      if (queue_push) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (queue_pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      queue_used <= queue_used_next;
    end
  end

  // check that a useful half beat always finds room
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_push & !queue_pop & (queue_used == 2'(QUEUE_DEPTH))))
        else $error("lane_input: half beat taken with the queue full");
    end
  end

  // Ready looks two half beats ahead, one taken at the pin and one in the
  // port register, and counts no future pop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (3'(queue_used_next) + 3'(in_ready) + 3'd1) <= 3'(QUEUE_DEPTH);
    end
  end

  // form batches
  logic [FILL_BITS-1:0]  fill;
  logic                  closing;
  logic                  can_dispatch;
  logic                  dispatch;
  logic [CREDIT_BITS-1:0] credits;
  logic [GAP_BITS-1:0]   gap;

  assign closing = (fill == FILL_BITS'(HALVES - 1)) | (head_count < HALF_COUNT_BITS'(HALF_TUPLES)) | head_last;
  assign can_dispatch = (credits != '0) & (gap == '0);
  assign head_take = head_valid & (!closing | can_dispatch);
  assign dispatch = head_take & closing;

  // load one half beat into its place in the batch
  for (genvar h = 0; h < HALVES; h++) begin : g_half
    logic half_clk;

    cg_cell u_half_cg (
      .clk     (clk),
      .en      (head_take & (fill == FILL_BITS'(h))),
      .test_en (scan_en),
      .gclk    (half_clk)
    );

    logic [HALF_BITS-1:0] half_data;

    always_ff @(posedge half_clk) begin
      half_data <= head_data;
    end

    assign batch_data[h*HALF_BITS +: HALF_BITS] = half_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      batch_valid <= 1'b0;
    end else begin
      batch_valid <= dispatch;
      if (dispatch) begin
        fill <= '0;
      end else if (head_take) begin
        fill <= fill + FILL_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      batch_count <= COUNT_BITS'(fill) * COUNT_BITS'(HALF_TUPLES) + COUNT_BITS'(head_count);
      batch_last <= head_last;
    end
  end

  // The batch takes the apply flag of its first half beat. The flag holds
  // through batch_valid, because the next batch's first half beat is taken
  // in that cycle at the earliest.
  always_ff @(posedge clk) begin
    if (head_take & (fill == '0)) begin
      batch_apply <= head_apply;
    end
  end

  // count scheduler queue credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(SCHED_QUEUE_DEPTH);
    end else if (dispatch & !sched_credit) begin
      credits <= credits - CREDIT_BITS'(1);
    end else if (!dispatch & sched_credit) begin
      credits <= credits + CREDIT_BITS'(1);
    end
  end

  // check that no credit comes back unspent
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(sched_credit & !dispatch & (credits == CREDIT_BITS'(SCHED_QUEUE_DEPTH))));
    end
  end

  // space batches for the folded network
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
    end else if (dispatch) begin
      gap <= GAP_BITS'(DISPATCH_INTERVAL - 1);
    end else if (gap != '0) begin
      gap <= gap - GAP_BITS'(1);
    end
  end

endmodule
