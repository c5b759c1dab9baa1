// Hash mode smoke run

`timescale 1ns/1ps

module hash_smoke_tb;

  localparam logic [2:0] RING_WRITE = 3'd0;
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [2:0] RING_APPLY = 3'd2;
  localparam logic [7:0] ADDRESS_MODE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_REVISION = 8'h03;
  localparam logic [7:0] ADDRESS_MASK0 = 8'h08;
  localparam int TUPLES = 16;
  localparam int MAX_CYCLES = 20000;

  // masks, keys and their IDs
  // The IDs are those of the reference model's hash_id for these masks. The
  // radix IDs of SHIFT 0 differ from them in 12 of the 16 keys.
  localparam logic [31:0] MASKS [4] = '{32'h8000_0001, 32'h0001_0002, 32'h00F0_0F00, 32'h1234_5678};
  localparam logic [31:0] KEYS [TUPLES] = '{
    32'h52e6_b438, 32'hf2a7_4de4, 32'h269e_0d37, 32'h6513_270e,
    32'ha6a3_a450, 32'h0c5c_7fd0, 32'h128b_2f33, 32'hd23f_0824,
    32'h892f_902b, 32'h1818_e811, 32'h5d9d_c9f8, 32'h9531_985d,
    32'h0ed9_0475, 32'he8e2_5d94, 32'h81e7_4ef5, 32'h36f6_75cc
  };
  localparam logic [3:0] HASH_IDS [TUPLES] = '{
    4'd8, 4'd7, 4'd7, 4'd0, 4'd15, 4'd0, 4'd5, 4'd7,
    4'd12, 4'd1, 4'd2, 4'd14, 4'd3, 4'd9, 4'd2, 4'd0
  };

  // clocks
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // design under test
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h00;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [255:0] in_data = '0;
  logic [2:0]   in_count = 3'd0;
  logic         in_last = 1'b0;
  logic         in_apply = 1'b0;
  logic         out_valid;
  logic [511:0] out_data;
  logic [3:0]   out_count;
  logic [3:0]   out_dest;
  logic         out_last;
  logic [1:0]   scan_out;

  spu_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_count       (in_count),
    .in_last        (in_last),
    .in_apply       (in_apply),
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

  int errors = 0;
  int tuples_seen = 0;
  logic pass_done = 1'b0;

  function automatic void fail(input string message);
    $display("BENCH FAIL %s", message);
    errors++;
  endfunction

  // collect the bytes that leave the ring
  logic [7:0] ring_bytes [$];

  always @(posedge ring_clk) begin
    if (ring_out_valid) ring_bytes.push_back(ring_out_data);
  end

  // send one frame to the lane and return the frame that comes back
  task automatic ring_frame(input logic [2:0] op, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] returned);
    logic [47:0] sent;
    logic [47:0] received;

    sent = {data, address, 1'b0, 4'd0, op};
    ring_bytes.delete();
    for (int index = 0; index < 6; index++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*index +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    while (ring_bytes.size() < 6) @(negedge ring_clk);
    for (int index = 0; index < 6; index++) received[8*index +: 8] = ring_bytes[index];
    if (received[2:0] != op) fail($sformatf("frame to 0x%02h came back with OP %0d", address, received[2:0]));
    returned = received[47:16];
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] returned;
    ring_frame(RING_WRITE, address, value, returned);
  endtask

  task automatic ring_expect(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] returned;
    ring_frame(RING_READ, address, 32'hA5C3_5A3C, returned);
    if (returned !== value) fail($sformatf("read of 0x%02h returned 0x%08h, expected 0x%08h", address, returned, value));
  endtask

  // check every tuple that leaves against its hash ID
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (slot < out_count) begin
          logic [63:0] tuple;
          int row;

          tuple = out_data[64*slot +: 64];
          row = int'(tuple[31:0]);
          if (row >= TUPLES || tuple[63:32] != KEYS[row]) begin
            fail($sformatf("unknown tuple %016h in partition %0d", tuple, out_dest));
          end else if (out_dest != HASH_IDS[row]) begin
            fail($sformatf("row %0d went to partition %0d, expected %0d", row, out_dest, HASH_IDS[row]));
          end
          tuples_seen++;
        end
      end
      if (out_last) pass_done = 1'b1;
    end
  end

  // watchdog
  initial begin
    repeat (MAX_CYCLES) @(posedge clk);
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    logic [31:0] status;

    $display("hash smoke run");

    // release both resets
    repeat (40) @(posedge clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // read the revision and the reset values
    ring_expect(ADDRESS_REVISION, 32'd1);
    ring_expect(ADDRESS_MODE, 32'd0);
    ring_expect(ADDRESS_STATUS, 32'd0);
    $display("revision 1 read, mode and status at reset");

    // load masks and mode
    for (int n = 0; n < 4; n++) ring_write(ADDRESS_MASK0 + 8'(n), MASKS[n]);
    ring_write(ADDRESS_MODE, 32'hFFFF_FFFF);
    for (int n = 0; n < 4; n++) ring_expect(ADDRESS_MASK0 + 8'(n), MASKS[n]);
    ring_expect(ADDRESS_MODE, 32'd1);
    $display("masks and mode written and read back");

    // apply and wait for the capture
    ring_frame(RING_APPLY, 8'h00, 32'h0, status);
    repeat (8) @(negedge ring_clk);
    ring_expect(ADDRESS_STATUS, 32'd1);
    $display("apply captured, pending set");

    // send one marked pass of four half beats
    for (int half = 0; half < TUPLES / 4; half++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_count = 3'd4;
      in_apply = (half == 0);
      in_last = (half == TUPLES / 4 - 1);
      for (int slot = 0; slot < 4; slot++) in_data[64*slot +: 64] = {KEYS[4*half + slot], 32'(4*half + slot)};
      while (!in_ready) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_last = 1'b0;
    in_apply = 1'b0;

    // wait for the pass to leave
    while (!pass_done) @(posedge clk);
    $display("pass out, %0d tuples checked", tuples_seen);
    if (tuples_seen != TUPLES) fail($sformatf("%0d tuples left the lane, expected %0d", tuples_seen, TUPLES));

    // the commit clears the pending flag
    repeat (4) @(negedge ring_clk);
    ring_expect(ADDRESS_STATUS, 32'd0);
    $display("pending cleared by the commit");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
