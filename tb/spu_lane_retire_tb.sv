// Lane retirement testbench

`timescale 1ns/1ps

module spu_lane_retire_tb;

  localparam int MAX_CYCLES = 4000;
  localparam int SETTLE_CYCLES = 40;
  localparam int PASS_LIMIT = 400;

  // Clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the ring clock on an odd phase, so that its edges never meet the core clock's
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design under test

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [2:0] in_count = 3'd0;
  logic in_last = 1'b0;
  logic out_valid;
  logic [511:0] out_data;
  logic [3:0] out_count;
  logic [3:0] out_dest;
  logic out_last;
  logic [1:0] scan_out;

  spu_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_count       (in_count),
    .in_last        (in_last),
    .in_apply       (1'b0),
    .out_valid      (out_valid),
    .out_ready      (1'b1),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_dest       (out_dest),
    .out_last       (out_last),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Run state

  string test_name;
  string fault_name = "";
  int cycle = 0;
  int errors = 0;
  int row = 0;
  logic taken = 1'b0;
  int taken_cycle = 0;
  logic [63:0] expect_q [16][$];
  int lines_checked = 0;
  int passes_checked = 0;
  int first_line_cycle = -1;
  logic pass_over = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  // Check every line against the tuples sent in this pass
  always @(posedge clk) begin
    cycle <= cycle + 1;
    taken = in_valid && in_ready && rst_n;
    if (taken) taken_cycle = cycle;
    if (rst_n && out_valid) begin
      if (first_line_cycle < 0) first_line_cycle = cycle;
      for (int slot = 0; slot < int'(out_count); slot++) begin
        if (expect_q[out_dest].size() == 0) begin
          fail($sformatf("dest %0d slot %0d holds %016h, no tuple expected", out_dest, slot, out_data[64*slot +: 64]));
        end else if (expect_q[out_dest].pop_front() != out_data[64*slot +: 64]) begin
          fail($sformatf("dest %0d slot %0d holds %016h out of order", out_dest, slot, out_data[64*slot +: 64]));
        end
      end
      lines_checked++;
      if (out_last) begin
        for (int dest = 0; dest < 16; dest++) begin
          if (expect_q[dest].size() != 0) fail($sformatf("out_last with %0d tuples of dest %0d missing", expect_q[dest].size(), dest));
        end
        pass_over = 1'b1;
      end
    end
  end

  function automatic logic [3:0][3:0] ids(input int slot0, input int slot1, input int slot2, input int slot3);
    return {4'(slot3), 4'(slot2), 4'(slot1), 4'(slot0)};
  endfunction

  // Offer one half beat and wait until it is taken. Key bits 3:0 hold the
  // given ID, and the row number fills the bits above them. The half beat
  // stays offered, so that the next one can follow in the next cycle.
  task automatic send_half(input int count, input logic [3:0][3:0] id, input logic last, output int when);
    logic [63:0] tuple;
    in_valid = 1'b1;
    in_count = 3'(count);
    in_last = last;
    in_data = '0;
    for (int slot = 0; slot < count; slot++) begin
      tuple = {12'hB1A, 16'(row), id[slot], 32'(row)};
      in_data[64*slot +: 64] = tuple;
      expect_q[id[slot]].push_back(tuple);
      row++;
    end
    do @(negedge clk); while (!taken);
    when = taken_cycle;
  endtask

  // Run one pass: setup batches, a pause until they are written, then the
  // tail batches back to back, the last of which ends the pass. Give the
  // cycles from the last batch's half beat to the first line of the pass.
  task automatic run_pass(input string name, input logic [3:0][3:0] setup [$], input int setup_counts [$],
                          input logic [3:0][3:0] tail [$], input int tail_counts [$], output int latency);
    int when;
    int previous;
    int start;

    $display("pass %0d: %s", passes_checked, name);
    foreach (setup[index]) send_half(setup_counts[index], setup[index], 1'b0, when);
    in_valid = 1'b0;
    repeat (SETTLE_CYCLES) @(negedge clk);
    if (first_line_cycle >= 0) fail($sformatf("%s: a line left before the pass ended", name));

    foreach (tail[index]) begin
      send_half(tail_counts[index], tail[index], index == tail.size() - 1, when);
      if (index > 0 && when != previous + 1) begin
        fail($sformatf("%s: tail half beat %0d taken %0d cycles after the one before, not 1", name, index, when - previous));
      end
      previous = when;
    end
    in_valid = 1'b0;

    start = cycle;
    while (!pass_over && cycle < start + PASS_LIMIT) @(negedge clk);
    if (!pass_over) fail($sformatf("%s: no out_last within %0d cycles", name, PASS_LIMIT));
    latency = first_line_cycle - previous;

    // Show that a line one cycle late is seen
    if (fault_name == "late_line" && name == "older in A, both finish together") latency++;

    $display("%s: first line %0d cycles after the last half beat, %0d lines so far", name, latency, lines_checked);
    first_line_cycle = -1;
    pass_over = 1'b0;
    passes_checked++;
    repeat (SETTLE_CYCLES) @(negedge clk);
  endtask

  task automatic test_retire();
    logic [3:0][3:0] setup [$];
    int setup_counts [$];
    logic [3:0][3:0] tail [$];
    int tail_counts [$];
    int alone_a;
    int together_a;
    int alone_b;
    int together_b;

    // Every pass starts on line boundaries, where slot s of a partition is on
    // macro s. One tuple each in partitions 5 to 7 puts their next slot on
    // macro 1, and two each in 10 and 11 puts theirs on macro 2. The older
    // batch then writes partitions 0 to 3 on macro 0 for four cycles, and the
    // younger one, active a cycle later, partitions 5 to 7 on macro 1 for
    // three, so both finish in one cycle. In the reference passes the older
    // batch is a single tuple and the younger one finishes alone.

    // older in place A
    setup = '{ids(5, 6, 7, 0)};
    setup_counts = '{3};
    tail = '{ids(0, 0, 0, 0), ids(5, 6, 7, 0)};
    tail_counts = '{1, 3};
    run_pass("older in A, younger alone", setup, setup_counts, tail, tail_counts, alone_a);
    tail = '{ids(0, 1, 2, 3), ids(5, 6, 7, 0)};
    tail_counts = '{4, 3};
    run_pass("older in A, both finish together", setup, setup_counts, tail, tail_counts, together_a);

    // older in place B, behind a batch that holds place A for two cycles
    setup = '{ids(5, 6, 7, 0), ids(10, 10, 11, 11)};
    setup_counts = '{3, 4};
    tail = '{ids(10, 11, 0, 0), ids(0, 0, 0, 0), ids(5, 6, 7, 0)};
    tail_counts = '{2, 1, 3};
    run_pass("older in B, younger alone", setup, setup_counts, tail, tail_counts, alone_b);
    tail = '{ids(10, 11, 0, 0), ids(0, 1, 2, 3), ids(5, 6, 7, 0)};
    tail_counts = '{2, 4, 3};
    run_pass("older in B, both finish together", setup, setup_counts, tail, tail_counts, together_b);

    // A younger batch that finishes with the older one retires at the same edge
    if (together_a != alone_a) fail($sformatf("older in A: the younger batch's pass ends %0d cycles after the reference", together_a - alone_a));
    if (together_b != alone_b) fail($sformatf("older in B: the younger batch's pass ends %0d cycles after the reference", together_b - alone_b));
  endtask

  // Main sequence

  initial begin : watchdog
    wait (cycle > MAX_CYCLES);
    fail($sformatf("watchdog: not finished after %0d cycles", MAX_CYCLES));
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
    $display("lane test %s, clk period %0.3f ns", test_name, period_ns);

    // Reset both domains
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);
    @(negedge clk);

    if (test_name == "retire") test_retire();
    else fail($sformatf("unknown test '%s'", test_name));

    $display("checked %0d lines, %0d passes", lines_checked, passes_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
