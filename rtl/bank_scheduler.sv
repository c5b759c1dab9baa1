// Bank scheduler

module bank_scheduler
  import spu_pkg::*;
#(
  parameter int BATCH = 8,
  localparam int DONE_BITS = $clog2((BATCH + SLOTS - 1) / SLOTS + 1),
  localparam int REPORT_BITS = $clog2(2 * ((BATCH + SLOTS - 1) / SLOTS) + 1)
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  output logic                              place_ready,
  input  logic                              assign_fire,
  input  logic [BATCH*TUPLE_BITS-1:0]       assign_data,
  input  logic [BATCH-1:0]                  assign_mask,
  input  logic [BATCH*3-1:0]                assign_macro,
  input  logic [BATCH*RAM_ADDR_BITS-1:0]    assign_addr,
  input  logic [PARTITIONS*DONE_BITS-1:0]   assign_done,
  input  logic                              assign_last,

  output logic [SLOTS-1:0]                  write_enable,
  output logic [SLOTS*RAM_ADDR_BITS-1:0]    write_addr,
  output logic [SLOTS*TUPLE_BITS-1:0]       write_data,

  output logic                              report_valid,
  output logic [PARTITIONS*REPORT_BITS-1:0] report_lines,
  output logic                              report_last
);

  localparam int ADDR_BITS = RAM_ADDR_BITS;
  localparam int BODY_BITS = BATCH * (TUPLE_BITS + ADDR_BITS) + PARTITIONS * DONE_BITS + 1;

  // decode the macro of each tuple
  logic [SLOTS-1:0] assign_pending [BATCH];

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      for (int m = 0; m < SLOTS; m++) begin
        assign_pending[j][m] = assign_mask[j] & (assign_macro[j*3 +: 3] == 3'(m));
      end
    end
  end

  // hold the waiting batch
  logic                 wait_valid;
  logic [BODY_BITS-1:0] wait_body;
  logic [SLOTS-1:0]     wait_pending [BATCH];
  logic                 wait_clk;

  cg_cell u_wait_cg (
    .clk     (clk),
    .en      (assign_fire),
    .test_en (scan_en),
    .gclk    (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_body <= {assign_last, assign_done, assign_addr, assign_data};
    for (int j = 0; j < BATCH; j++) begin
      wait_pending[j] <= assign_pending[j];
    end
  end

  // Keep the two active batches in places A and B, and the older one in
  // older_a. A lone active batch is always the older one.
  logic                 valid_a;
  logic                 valid_b;
  logic                 older_a;
  logic [BODY_BITS-1:0] body_a;
  logic [BODY_BITS-1:0] body_b;
  logic [SLOTS-1:0]     pending_a [BATCH];
  logic [SLOTS-1:0]     pending_b [BATCH];

  logic [TUPLE_BITS-1:0]           data_a [BATCH];
  logic [TUPLE_BITS-1:0]           data_b [BATCH];
  logic [ADDR_BITS-1:0]            addr_a [BATCH];
  logic [ADDR_BITS-1:0]            addr_b [BATCH];
  logic [PARTITIONS*DONE_BITS-1:0] done_a;
  logic [PARTITIONS*DONE_BITS-1:0] done_b;
  logic                            last_a;
  logic                            last_b;

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      data_a[j] = body_a[j*TUPLE_BITS +: TUPLE_BITS];
      data_b[j] = body_b[j*TUPLE_BITS +: TUPLE_BITS];
      addr_a[j] = body_a[BATCH*TUPLE_BITS + j*ADDR_BITS +: ADDR_BITS];
      addr_b[j] = body_b[BATCH*TUPLE_BITS + j*ADDR_BITS +: ADDR_BITS];
    end
  end

  assign {last_a, done_a} = body_a[BODY_BITS-1:BATCH*(TUPLE_BITS+ADDR_BITS)];
  assign {last_b, done_b} = body_b[BODY_BITS-1:BATCH*(TUPLE_BITS+ADDR_BITS)];

  // Keep per macro flags for a pending tuple and for more than one, in flops,
  // because the retirement decision and the fill-pointer cycle wait on them.
  logic [SLOTS-1:0] any_a;
  logic [SLOTS-1:0] any_b;
  logic [SLOTS-1:0] many_a;
  logic [SLOTS-1:0] many_b;

  // find the first pending tuple of each place on every macro
  logic [SLOTS-1:0] first_a [BATCH];
  logic [SLOTS-1:0] first_b [BATCH];

  always_comb begin
    logic [SLOTS-1:0] seen_a;
    logic [SLOTS-1:0] seen_b;
    seen_a = '0;
    seen_b = '0;
    for (int j = 0; j < BATCH; j++) begin
      first_a[j] = pending_a[j] & ~seen_a;
      first_b[j] = pending_b[j] & ~seen_b;
      seen_a = seen_a | pending_a[j];
      seen_b = seen_b | pending_b[j];
    end
  end

  // give every macro to the older batch first
  logic [SLOTS-1:0] select_a;
  logic [SLOTS-1:0] select_b;
  logic [SLOTS-1:0] grant_a [BATCH];
  logic [SLOTS-1:0] grant_b [BATCH];

  assign select_a = any_a & ({SLOTS{older_a}} | ~any_b);
  assign select_b = any_b & ({SLOTS{~older_a}} | ~any_a);

  always_comb begin
    for (int j = 0; j < BATCH; j++) begin
      grant_a[j] = first_a[j] & select_a;
      grant_b[j] = first_b[j] & select_b;
    end
  end

  // steer the granted tuples to the macros
  logic [SLOTS-1:0]      pick_enable;
  logic [TUPLE_BITS-1:0] pick_data [SLOTS];
  logic [ADDR_BITS-1:0]  pick_addr [SLOTS];

  assign pick_enable = any_a | any_b;

  always_comb begin
    for (int m = 0; m < SLOTS; m++) begin
      pick_data[m] = '0;
      pick_addr[m] = '0;
      for (int j = 0; j < BATCH; j++) begin
        pick_data[m] = pick_data[m] | ({TUPLE_BITS{grant_a[j][m]}} & data_a[j]) | ({TUPLE_BITS{grant_b[j][m]}} & data_b[j]);
        pick_addr[m] = pick_addr[m] | ({ADDR_BITS{grant_a[j][m]}} & addr_a[j]) | ({ADDR_BITS{grant_b[j][m]}} & addr_b[j]);
      end
    end
  end

  // Tell finishing batches from the pending flags alone, without waiting for
  // the grants. The older batch finishes when it has at most one tuple left
  // per macro, the younger when each of its last tuples finds its macro free.
  logic finish_a;
  logic finish_b;
  logic retire_a;
  logic retire_b;

  assign finish_a = older_a ? ~|many_a : &(~any_a | (~many_a & ~any_b));
  assign finish_b = older_a ? &(~any_b | (~many_b & ~any_a)) : ~|many_b;

  // Retire in order, up to two batches per edge. A finished younger batch
  // waits for the older one, because a line is complete only when every
  // batch that wrote into it has finished.
  assign retire_a = valid_a & finish_a & (older_a | (valid_b & finish_b));
  assign retire_b = valid_b & finish_b & (~older_a | (valid_a & finish_a));

  // refill freed places from the waiting place
  logic stay_a;
  logic stay_b;
  logic load_a;
  logic load_b;

  assign stay_a = valid_a & ~retire_a;
  assign stay_b = valid_b & ~retire_b;
  assign load_a = wait_valid & ~stay_a;
  assign load_b = wait_valid & stay_a & ~stay_b;
  assign place_ready = ~wait_valid | ~stay_a | ~stay_b;

  logic clk_a;
  logic clk_b;

  cg_cell u_place_a_cg (
    .clk     (clk),
    .en      (load_a),
    .test_en (scan_en),
    .gclk    (clk_a)
  );

  cg_cell u_place_b_cg (
    .clk     (clk),
    .en      (load_b),
    .test_en (scan_en),
    .gclk    (clk_b)
  );

  always_ff @(posedge clk_a) begin
    body_a <= wait_body;
  end

  always_ff @(posedge clk_b) begin
    body_b <= wait_body;
  end

  // remove this cycle's grants, or load the waiting batch
  logic [SLOTS-1:0] pending_a_next [BATCH];
  logic [SLOTS-1:0] pending_b_next [BATCH];
  logic [SLOTS-1:0] any_a_next;
  logic [SLOTS-1:0] any_b_next;
  logic [SLOTS-1:0] many_a_next;
  logic [SLOTS-1:0] many_b_next;

  always_comb begin
    any_a_next = '0;
    any_b_next = '0;
    many_a_next = '0;
    many_b_next = '0;
    for (int j = 0; j < BATCH; j++) begin
      pending_a_next[j] = load_a ? wait_pending[j] : (pending_a[j] & ~grant_a[j]);
      pending_b_next[j] = load_b ? wait_pending[j] : (pending_b[j] & ~grant_b[j]);
      many_a_next = many_a_next | (pending_a_next[j] & any_a_next);
      many_b_next = many_b_next | (pending_b_next[j] & any_b_next);
      any_a_next = any_a_next | pending_a_next[j];
      any_b_next = any_b_next | pending_b_next[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      older_a <= 1'b1;
      for (int j = 0; j < BATCH; j++) begin
        pending_a[j] <= '0;
        pending_b[j] <= '0;
      end
      any_a <= '0;
      any_b <= '0;
      many_a <= '0;
      many_b <= '0;
    end else begin
      wait_valid <= assign_fire | (wait_valid & stay_a & stay_b);
      valid_a <= stay_a | load_a;
      valid_b <= stay_b | load_b;
      if (!(stay_a && stay_b)) begin
        older_a <= stay_a | ~stay_b;
      end
      for (int j = 0; j < BATCH; j++) begin
        pending_a[j] <= pending_a_next[j];
        pending_b[j] <= pending_b_next[j];
      end
      any_a <= any_a_next;
      any_b <= any_b_next;
      many_a <= many_a_next;
      many_b <= many_b_next;
    end
  end

  // report completed lines and the pass end at retirement
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_valid <= 1'b0;
      report_lines <= '0;
      report_last <= 1'b0;
    end else begin
      report_valid <= retire_a | retire_b;
      for (int p = 0; p < PARTITIONS; p++) begin
        report_lines[p*REPORT_BITS +: REPORT_BITS] <= (retire_a ? REPORT_BITS'(done_a[p*DONE_BITS +: DONE_BITS]) : '0) + (retire_b ? REPORT_BITS'(done_b[p*DONE_BITS +: DONE_BITS]) : '0);
      end
      report_last <= (retire_a & last_a) | (retire_b & last_b);
    end
  end

  // Register the write ports. The report above leaves in the same edge as the
  // last write enters these registers, so the emitter cannot read a line
  // before its last slot reaches the macro.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= pick_enable;
    end
  end

  for (genvar m = 0; m < SLOTS; m++) begin : g_write
    logic                  write_clk;
    logic [ADDR_BITS-1:0]  addr_stored;
    logic [TUPLE_BITS-1:0] data_stored;

    cg_cell u_write_cg (
      .clk     (clk),
      .en      (pick_enable[m]),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      addr_stored <= pick_addr[m];
      data_stored <= pick_data[m];
    end

    assign write_addr[m*ADDR_BITS +: ADDR_BITS] = addr_stored;
    assign write_data[m*TUPLE_BITS +: TUPLE_BITS] = data_stored;
  end

  // check the flags and the finish prediction against the pending tuples
  logic [SLOTS-1:0] left_a;
  logic [SLOTS-1:0] left_b;
  logic [SLOTS-1:0] count_any_a;
  logic [SLOTS-1:0] count_any_b;
  logic [SLOTS-1:0] count_many_a;
  logic [SLOTS-1:0] count_many_b;

  always_comb begin
    left_a = '0;
    left_b = '0;
    count_any_a = '0;
    count_any_b = '0;
    count_many_a = '0;
    count_many_b = '0;
    for (int j = 0; j < BATCH; j++) begin
      left_a = left_a | (pending_a[j] & ~grant_a[j]);
      left_b = left_b | (pending_b[j] & ~grant_b[j]);
      count_many_a = count_many_a | (pending_a[j] & count_any_a);
      count_many_b = count_many_b | (pending_b[j] & count_any_b);
      count_any_a = count_any_a | pending_a[j];
      count_any_b = count_any_b | pending_b[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((any_a == count_any_a) && (many_a == count_many_a));
      assert ((any_b == count_any_b) && (many_b == count_many_b));
      assert (!valid_a || (finish_a == (left_a == '0)));
      assert (!valid_b || (finish_b == (left_b == '0)));
      assert ((valid_a == valid_b) || (valid_a == older_a));
      assert (valid_a || (any_a == '0));
      assert (valid_b || (any_b == '0));
    end
  end

endmodule
