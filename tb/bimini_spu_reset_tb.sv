// Top reset release testbench

`timescale 1ns/1ps

module bimini_spu_reset_tb;

  localparam int MAX_CYCLES = 8000;
  localparam int PASS_BEATS = 40;
  localparam int RESET_AT_BEAT = 15;
  localparam int PASS_LIMIT = 2000;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 6;

  // Each reset passes a two-flop synchronizer, a root register and a
  // distribution register, and the ready registers follow one edge later.
  // This bench releases every reset half a period away from its clock's
  // edges, so each ready rises on exactly the fifth edge.
  localparam int READY_EDGE = 5;

  // ring frame fields
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [3:0] HOP_TAKEN = 4'd15;
  localparam logic [31:0] READ_FILL = 32'hA5C3_5A3C;
  localparam logic [31:0] IDENT = 32'h4253_5055;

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

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  int core_reset_cycles = 32;
  int ring_reset_cycles = 20;

  // Assert both resets after time zero, so that the asynchronous reset flops see an edge
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Release each reset on a falling edge of its clock, a set number of cycles after it fell
  initial begin
    forever begin
      @(negedge rst_n);
      repeat (core_reset_cycles) @(negedge clk);
      rst_n = 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge ring_rst_n);
      repeat (ring_reset_cycles) @(negedge ring_clk);
      ring_rst_n = 1'b1;
    end
  end

  logic [3:0] s_tvalid = '0;
  logic [3:0] s_tready;
  logic [511:0] s_tdata = '0;
  logic [63:0] s_tkeep = '1;
  logic s_tlast = 1'b0;
  logic [3:0] m_tvalid;
  logic [511:0] m_tdata [4];
  logic [63:0] m_tkeep [4];
  logic [3:0] m_tdest [4];
  logic [3:0] m_tlast;
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [19:0] scan_out;

  // Only stream 0 carries traffic, and every output takes what it is offered
  bimini_spu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tdata  (s_tdata),
    .s0_axis_tkeep  (s_tkeep),
    .s0_axis_tlast  (s_tlast),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tdata  (512'h0),
    .s1_axis_tkeep  (64'h0),
    .s1_axis_tlast  (1'b0),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tdata  (512'h0),
    .s2_axis_tkeep  (64'h0),
    .s2_axis_tlast  (1'b0),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tdata  (512'h0),
    .s3_axis_tkeep  (64'h0),
    .s3_axis_tlast  (1'b0),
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Run state

  string test_name;
  string fault_name = "";
  int ready_edge = READY_EDGE;
  int cycle = 0;
  int errors = 0;
  logic [31:0] random_state = 32'h2545_F491;
  int row = 0;
  logic beat_taken = 1'b0;
  logic [63:0] sent [int];
  int last_row [2][16];
  int tuples_out = 0;
  int passes_out = 0;
  int core_releases = 0;
  int ring_releases = 0;
  int frames_checked = 0;
  logic [47:0] ring_expect_q [$];
  int ring_reads = 0;
  logic ring_in_ready_at_edge = 1'b0;
  logic [47:0] ring_frame = '0;
  int ring_bytes = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Ready edges after each release

  int core_edges = 0;
  int ring_edges = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_edges <= 0;
    else if (core_edges <= READY_EDGE) core_edges <= core_edges + 1;
  end

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) ring_edges <= 0;
    else if (ring_edges <= READY_EDGE) ring_edges <= ring_edges + 1;
  end

  // check each ready between edges
  always @(negedge clk) begin
    if (rst_n && core_edges > 0 && core_edges <= READY_EDGE) begin
      if (core_edges < ready_edge && s_tready != '0) begin
        fail($sformatf("s*_axis_tready %b on clk edge %0d after rst_n rose, before edge %0d", s_tready, core_edges, ready_edge));
      end
      if (core_edges == ready_edge && s_tready != '1) begin
        fail($sformatf("s*_axis_tready %b on clk edge %0d after rst_n rose", s_tready, core_edges));
      end
      if (core_edges == READY_EDGE) begin
        core_releases++;
        $display("core reset release %0d: s*_axis_tready rose on clk edge %0d", core_releases, READY_EDGE);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_rst_n && ring_edges > 0 && ring_edges <= READY_EDGE) begin
      if (ring_edges < ready_edge && ring_in_ready) begin
        fail($sformatf("ring_in_ready high on ring_clk edge %0d after ring_rst_n rose, before edge %0d", ring_edges, ready_edge));
      end
      if (ring_edges == ready_edge && !ring_in_ready) begin
        fail($sformatf("ring_in_ready low on ring_clk edge %0d after ring_rst_n rose", ring_edges));
      end
      if (ring_edges == READY_EDGE) begin
        ring_releases++;
        $display("ring reset release %0d: ring_in_ready rose on ring_clk edge %0d", ring_releases, READY_EDGE);
      end
    end
  end

  // Stream 0 scoreboard

  // Note each tuple as its beat goes in, and check every tuple that comes out
  always @(posedge clk) begin
    logic [63:0] tuple;
    int lane;
    cycle <= cycle + 1;
    beat_taken = s_tvalid[0] && s_tready[0];
    if (beat_taken) begin
      for (int slot = 0; slot < 8; slot++) sent[int'(s_tdata[64*slot +: 32])] = s_tdata[64*slot +: 64];
    end
    if (rst_n && m_tvalid[0]) begin
      for (int slot = 0; slot < 8; slot++) begin
        if (m_tkeep[0][8*slot]) begin
          tuple = m_tdata[0][64*slot +: 64];
          lane = int'(tuple[63]);
          if (!sent.exists(int'(tuple[31:0])) || sent[int'(tuple[31:0])] != tuple) begin
            fail($sformatf("tuple %016h was not sent, or came out twice", tuple));
          end else if (tuple[35:32] != m_tdest[0]) begin
            fail($sformatf("tuple %016h in a line for partition %0d", tuple, m_tdest[0]));
          end else if (int'(tuple[31:0]) <= last_row[lane][m_tdest[0]]) begin
            fail($sformatf("tuple %016h after row %0d of its lane and partition", tuple, last_row[lane][m_tdest[0]]));
          end else begin
            sent.delete(int'(tuple[31:0]));
            last_row[lane][m_tdest[0]] = int'(tuple[31:0]);
            tuples_out++;
          end
        end
      end
      if (m_tlast[0]) passes_out++;
    end
    for (int stream = 1; stream < 4; stream++) begin
      if (rst_n && m_tvalid[stream]) fail($sformatf("a line on idle stream %0d", stream));
    end
  end

  // Offer beats first to last of a pass on stream 0, back to back. Key bit 31
  // names the lane, and the row numbers rise in arrival order.
  task automatic send_beats(input int first, input int last);
    for (int beat = first; beat <= last; beat++) begin
      s_tvalid[0] = 1'b1;
      s_tlast = beat == PASS_BEATS - 1;
      for (int slot = 0; slot < 8; slot++) begin
        s_tdata[64*slot +: 64] = {1'(slot / 4), 27'(next_random()), 4'(next_random()), 32'(row)};
        row++;
      end
      do @(negedge clk); while (!beat_taken);
    end
    s_tvalid[0] = 1'b0;
    s_tlast = 1'b0;
  endtask

  task automatic wait_pass_out(input int passes);
    int start = cycle;
    while (passes_out < passes && cycle < start + PASS_LIMIT) @(negedge clk);
    if (passes_out < passes) fail($sformatf("TLAST %0d not seen within %0d cycles", passes, PASS_LIMIT));
    else if (sent.size() != 0) fail($sformatf("TLAST %0d with %0d tuples missing", passes, sent.size()));
    else $display("TLAST %0d at cycle %0d, %0d tuples out so far", passes, cycle, tuples_out);
  endtask

  // Configuration ring

  // Read IDENT at node 0, offering the first byte at once, so that a byte
  // offered during a reset is held off until ring_in_ready rises
  task automatic ring_read_ident();
    logic [47:0] frame = {READ_FILL, 8'h00, 1'b0, 4'd0, RING_READ};
    ring_expect_q.push_back({IDENT, 8'h00, 1'b0, HOP_TAKEN, RING_READ});
    for (int index = 0; index < 6; index++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[8*index +: 8];
      do @(negedge ring_clk); while (!ring_in_ready_at_edge);
    end
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  always @(posedge ring_clk) begin
    ring_in_ready_at_edge = ring_in_valid && ring_in_ready && ring_rst_n;
    if (!ring_rst_n) begin
      ring_bytes = 0;
    end else if (ring_out_valid) begin
      ring_frame[8*ring_bytes +: 8] = ring_out_data;
      ring_bytes++;
      if (ring_bytes == 6) begin
        if (ring_expect_q.size() == 0) fail($sformatf("unexpected ring frame %012h", ring_frame));
        else if (ring_expect_q.pop_front() != ring_frame) fail($sformatf("ring frame %012h, not the IDENT read", ring_frame));
        else frames_checked++;
        ring_bytes = 0;
      end
    end
  end

  initial begin : ring_driver
    forever begin
      wait (ring_reads > 0);
      ring_read_ident();
      ring_reads--;
    end
  end

  task automatic ring_wait();
    int start = cycle;
    while ((ring_reads != 0 || ring_expect_q.size() != 0) && cycle < start + PASS_LIMIT) @(negedge ring_clk);
    if (ring_reads != 0 || ring_expect_q.size() != 0) fail("the IDENT read did not come back");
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
    $display("top test %s, clk period %0.3f ns", test_name, period_ns);
    if (test_name != "release") begin
      $display("BENCH FAIL: unknown test '%s'", test_name);
      $finish;
    end

    // Show that a ready expected one edge early is seen
    if (fault_name == "early_ready") ready_edge = READY_EDGE - 1;
    for (int lane = 0; lane < 2; lane++) begin
      for (int dest = 0; dest < 16; dest++) last_row[lane][dest] = -1;
    end

    // Release both resets, with a ring frame offered from the start
    ring_reads++;
    ring_wait();
    wait (rst_n);
    @(negedge clk);

    // Reset the ring alone in the middle of a pass
    $display("first pass, with a ring reset after beat %0d", RESET_AT_BEAT);
    send_beats(0, RESET_AT_BEAT - 1);
    @(negedge ring_clk);
    ring_reset_cycles = RING_RESET_CYCLES;
    ring_rst_n = 1'b0;
    ring_reads++;
    $display("ring reset at cycle %0d for %0d ring cycles", cycle, RING_RESET_CYCLES);
    @(negedge clk);
    send_beats(RESET_AT_BEAT, PASS_BEATS - 1);
    ring_wait();
    wait_pass_out(1);

    // Reset the core alone in the middle of a pass, which loses its tuples in
    // flight, and offer the next pass through the release
    $display("second pass, with a core reset after beat %0d", RESET_AT_BEAT);
    send_beats(0, RESET_AT_BEAT - 1);
    #(period_ns / 5.0);
    core_reset_cycles = CORE_RESET_CYCLES;
    rst_n = 1'b0;
    $display("core reset at cycle %0d for %0d cycles", cycle, CORE_RESET_CYCLES);
    repeat (2) @(negedge clk);

    // forget the tuples lost in flight
    sent.delete();
    $display("third pass, offered from the first cycle after the release");
    send_beats(0, PASS_BEATS - 1);
    wait_pass_out(2);
    ring_reads++;
    ring_wait();

    if (core_releases != 2) fail($sformatf("%0d core reset releases checked, not 2", core_releases));
    if (ring_releases != 2) fail($sformatf("%0d ring reset releases checked, not 2", ring_releases));
    $display("checked %0d tuples, %0d passes, %0d ring frames", tuples_out, passes_out, frames_checked);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
