// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // The chain count comes from the netlist
  localparam int CHAINS = `SCAN_CHAINS;
  localparam int MAX_CYCLES = 65536;
  localparam int MARKER_BITS = 64;

  // Both clocks come from the tester at 100 MHz in shift, in phase.
  localparam real HALF_PERIOD = 5.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(HALF_PERIOD) clk = ~clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

`ifdef SCAN_TOP
  bimini_spu dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tdata  ('0),
    .s0_axis_tkeep  ('0),
    .s0_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tdata  ('0),
    .s1_axis_tkeep  ('0),
    .s1_axis_tlast  (1'b0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tdata  ('0),
    .s2_axis_tkeep  ('0),
    .s2_axis_tlast  (1'b0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tdata  ('0),
    .s3_axis_tkeep  ('0),
    .s3_axis_tlast  (1'b0),
    .m0_axis_tready (1'b1),
    .m1_axis_tready (1'b1),
    .m2_axis_tready (1'b1),
    .m3_axis_tready (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  spu_lane dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (1'b1),
    .ring_rst_n    (1'b1),
    .ring_in_valid (1'b0),
    .ring_in_data  ('0),
    .in_valid      (1'b0),
    .in_data       ('0),
    .in_count      ('0),
    .in_last       (1'b0),
    .out_ready     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  int length [CHAINS];
  int invert [CHAINS];
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];
  int longest;
  int given_length;
  int given_invert;
  int cycles;
  int failed;
  int wrong;

  // Pattern bit of a chain: a walking one, a walking zero, then pseudo-random bits
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < MARKER_BITS / 2) begin
      return cycle == (chain % 8) + 3;
    end
    if (cycle < MARKER_BITS) begin
      return cycle != MARKER_BITS / 2 + (chain % 8) + 5;
    end
    lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
    return lfsr[chain][0];
  endfunction

  initial begin
    // Read the chain lengths and inversions found in the netlist
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given_length)
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), given_invert)) begin
        $display("scan: BENCH FAIL, no length or inversion given for chain %0d", chain);
        $finish;
      end
      length[chain] = given_length;
      invert[chain] = given_invert;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 32'h1234_5679 + 32'h0101_0101 * chain;
      errors[chain] = 0;
      unknown[chain] = 0;
      first_error[chain] = -1;
    end
    cycles = 2 * longest + 2 * MARKER_BITS;
    if (cycles > MAX_CYCLES) begin
      $display("scan: BENCH FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift, driving on the falling edge and sampling just ahead of it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int age;
        age = cycle - length[chain];
        if (age >= 0) begin
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (sent[age][chain] ^ invert[chain][0])) begin
            if (first_error[chain] < 0) begin
              first_error[chain] = age;
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      sent[cycle] = scan_in;
      if (cycle % 1000 == 999) begin
        wrong = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          wrong += errors[chain];
        end
        $display("scan: %0d of %0d cycles, %0d wrong bits so far", cycle + 1, cycles, wrong);
        $fflush();
      end
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d length %0d %s %0d bits checked, %0d wrong, %0d unknown, first wrong bit %0d: %s",
               chain, length[chain], invert[chain] ? "inverting" : "non-inverting",
               cycles - length[chain], errors[chain], unknown[chain], first_error[chain],
               errors[chain] == 0 ? "PASS" : "FAIL");
      if (errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: BENCH PASS");
    end else begin
      $display("scan: BENCH FAIL, %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
