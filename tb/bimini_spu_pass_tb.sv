// Top pass end testbench

`timescale 1ns/1ps

module bimini_spu_pass_tb;

  // One long pass gives the sustained rate, then short passes back to back give
  // the cost of a pass end against that rate.
  localparam int LONG_BEATS = 4000;
  localparam int SHORT_BEATS = 20;
  localparam int SHORT_PASSES = 200;
  localparam int MAX_CYCLES = 40000;

  // The rate window opens once the line buffers have reached their steady fill
  // and closes well before the long pass ends.
  localparam int WINDOW_START = 500;
  localparam int WINDOW_CYCLES = 3000;

  // Short passes are timed from the end of this one on, so that the drain of
  // the long pass is not counted.
  localparam int SKIP_PASSES = 20;

  // Clocks

  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design under test

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic s_tvalid [4];
  logic s_tready [4];
  logic [511:0] s_tdata [4];
  logic [63:0] s_tkeep [4];
  logic s_tlast [4];
  logic m_tvalid [4];
  logic [511:0] m_tdata [4];
  logic [63:0] m_tkeep [4];
  logic [3:0] m_tdest [4];
  logic m_tlast [4];
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic ring_in_ready;
  logic [19:0] scan_out;

  bimini_spu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (1'b1),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tdest  (m_tdest[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (1'b1),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tdest  (m_tdest[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (1'b1),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tdest  (m_tdest[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (1'b1),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tdest  (m_tdest[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (8'h00),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Run state

  int cycle = 0;
  int errors = 0;
  int kept = 4;
  logic [31:0] key_state [4];
  int pass_index [4];
  int beat_index [4];
  logic taken [4];
  int serial [8];
  int tuples_in [8];
  int tuples_out [8];
  int last_out [4];
  int first_cycle = -1;
  int window_tuples [8];
  int short_start [4];
  int short_end [4];

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int pass_beats(input int pass);
    return pass == 0 ? LONG_BEATS : SHORT_BEATS;
  endfunction

  // Build the next beat of a stream, with uniform keys in the kept tuples
  task automatic next_beat(input int stream);
    int lane;
    s_tdata[stream] = '0;
    s_tkeep[stream] = '0;
    for (int slot = 0; slot < kept; slot++) begin
      lane = 2 * stream + slot / 4;
      key_state[stream] = xorshift(key_state[stream]);
      s_tdata[stream][64*slot +: 64] = {key_state[stream], 3'(lane), 29'(serial[lane])};
      s_tkeep[stream][8*slot +: 8] = 8'hFF;
      serial[lane]++;
    end
    s_tlast[stream] = beat_index[stream] == pass_beats(pass_index[stream]) - 1;
    s_tvalid[stream] = 1'b1;
  endtask

  // Account for a beat that went in at the last edge
  task automatic beat_taken(input int stream);
    for (int slot = 0; slot < kept; slot++) begin
      tuples_in[2 * stream + slot / 4]++;
    end
    if (first_cycle < 0) begin
      first_cycle = cycle;
      $display("first tuple at cycle %0d", cycle);
    end
    if (pass_index[stream] == 0 && cycle >= first_cycle + WINDOW_START && cycle < first_cycle + WINDOW_START + WINDOW_CYCLES) begin
      for (int slot = 0; slot < kept; slot++) window_tuples[2 * stream + slot / 4]++;
    end
    beat_index[stream]++;
    if (s_tlast[stream]) begin
      if (pass_index[stream] == 0) $display("stream %0d: long pass in at cycle %0d", stream, cycle);
      if (pass_index[stream] == SKIP_PASSES) short_start[stream] = cycle;
      if (pass_index[stream] == SHORT_PASSES) begin
        short_end[stream] = cycle;
        $display("stream %0d: last short pass in at cycle %0d", stream, cycle);
      end
      pass_index[stream]++;
      beat_index[stream] = 0;
    end
  endtask

  // Check a line that leaves at the next edge
  task automatic line_out(input int stream);
    int count = 0;
    int lane;
    logic [63:0] tuple;
    while (count < 8 && m_tkeep[stream][8*count +: 8] == 8'hFF) count++;
    for (int slot = 0; slot < count; slot++) begin
      tuple = m_tdata[stream][64*slot +: 64];
      lane = int'(tuple[31:29]);
      if (lane / 2 != stream) fail($sformatf("stream %0d: tuple %016h of lane %0d", stream, tuple, lane));
      else tuples_out[lane]++;
      if (tuple[35:32] != m_tdest[stream]) fail($sformatf("stream %0d: tuple %016h in partition %0d", stream, tuple, m_tdest[stream]));
    end
    if (m_tlast[stream]) last_out[stream]++;
  endtask

  // Main sequence

  initial begin : main
    string test_name;
    real rate;
    real slowest_rate = 100.0;
    real pass_cycles;
    real pass_cost;
    real worst_cost = 0.0;
    logic done;

    if (!$value$plusargs("test=%s", test_name)) test_name = "pass_end";
    if (!$value$plusargs("tuples=%d", kept)) kept = 4;
    if (test_name != "pass_end" || (kept != 4 && kept != 8)) begin
      $display("BENCH FAIL: unknown test '%s' or tuples %0d", test_name, kept);
      $finish;
    end
    $display("top test %s, %0d tuples a beat, one pass of %0d beats, then %0d of %0d", test_name, kept, LONG_BEATS,
             SHORT_PASSES, SHORT_BEATS);

    for (int stream = 0; stream < 4; stream++) begin
      s_tvalid[stream] = 1'b0;
      s_tdata[stream] = '0;
      s_tkeep[stream] = '0;
      s_tlast[stream] = 1'b0;
      key_state[stream] = (32'h9E37_79B9 + 32'(stream) * 32'h85EB_CA6B + 1) | 32'h1;
      pass_index[stream] = 0;
      beat_index[stream] = 0;
      taken[stream] = 1'b0;
      last_out[stream] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      serial[lane] = 0;
      tuples_in[lane] = 0;
      tuples_out[lane] = 0;
      window_tuples[lane] = 0;
    end

    // Hold both resets for 32 cycles, with no apply, so each lane runs radix mode on shift 0
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Offer a beat on every stream in every cycle, with every output ready
    done = 1'b0;
    while (!done && cycle < MAX_CYCLES) begin
      @(negedge clk);
      done = 1'b1;
      for (int stream = 0; stream < 4; stream++) begin
        if (taken[stream]) begin
          beat_taken(stream);
          s_tvalid[stream] = 1'b0;
        end
        if (!s_tvalid[stream] && pass_index[stream] <= SHORT_PASSES) next_beat(stream);
        taken[stream] = s_tvalid[stream] && s_tready[stream];
        if (m_tvalid[stream]) line_out(stream);
        if (pass_index[stream] <= SHORT_PASSES || last_out[stream] <= SHORT_PASSES) done = 1'b0;
      end
    end
    if (!done) fail($sformatf("watchdog: not done after %0d cycles", MAX_CYCLES));

    // Check that every tuple came out once and every pass ended
    for (int lane = 0; lane < 8; lane++) begin
      if (tuples_out[lane] != tuples_in[lane]) fail($sformatf("lane %0d: %0d tuples in, %0d out", lane, tuples_in[lane], tuples_out[lane]));
    end
    for (int stream = 0; stream < 4; stream++) begin
      if (last_out[stream] != SHORT_PASSES + 1) fail($sformatf("stream %0d: %0d TLAST beats out, %0d passes in", stream, last_out[stream], SHORT_PASSES + 1));
    end

    // Report the rate of each busy lane and the cost of its pass end
    for (int stream = 0; stream < 4; stream++) begin
      for (int lane = 2 * stream; lane < 2 * stream + kept / 4; lane++) begin
        rate = real'(window_tuples[lane]) / real'(WINDOW_CYCLES);
        if (rate < slowest_rate) slowest_rate = rate;
      end
      rate = real'(window_tuples[2 * stream]) / real'(WINDOW_CYCLES);
      if (kept == 8 && window_tuples[2 * stream + 1] < window_tuples[2 * stream]) begin
        rate = real'(window_tuples[2 * stream + 1]) / real'(WINDOW_CYCLES);
      end
      pass_cycles = real'(short_end[stream] - short_start[stream]) / real'(SHORT_PASSES - SKIP_PASSES);
      pass_cost = pass_cycles - real'(SHORT_BEATS * 4) / rate;
      if (pass_cost > worst_cost) worst_cost = pass_cost;
      $display("stream %0d: %0.3f tuples per cycle, %0.2f cycles a short pass against %0.2f at that rate, pass end %0.2f cycles",
               stream, rate, pass_cycles, real'(SHORT_BEATS * 4) / rate, pass_cost);
    end
    $display("FIGURE lane_tuples_per_cycle %0.3f", slowest_rate);
    $display("FIGURE pass_end_cycles %0.2f", worst_cost);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
