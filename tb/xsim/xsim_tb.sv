// Four-state reset testbench

`timescale 1ns/1ps

module xsim_tb;

  localparam int IDLE_CYCLES = 400;
  localparam int CHECK_CYCLES = 100;
  localparam int LANES = 8;
  localparam int TOP_SIGNALS = 14;
  localparam int SIGNALS = TOP_SIGNALS + 4 * LANES;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // The core clock runs at 1 GHz and the ring clock at 100 MHz, with no phase relation
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  wire [3:0] s_tready;
  wire [3:0] m_tvalid;
  wire [3:0] m_tlast;
  wire       ring_in_ready;
  wire       ring_out_valid;
  wire [7:0] ring_out_data;
  wire [19:0] scan_out;

  bimini_spu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tdata  ('0),
    .s0_axis_tkeep  ('0),
    .s0_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tdata  ('0),
    .s1_axis_tkeep  ('0),
    .s1_axis_tlast  (1'b0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tdata  ('0),
    .s2_axis_tkeep  ('0),
    .s2_axis_tlast  (1'b0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tdata  ('0),
    .s3_axis_tkeep  ('0),
    .s3_axis_tlast  (1'b0),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (1'b1),
    .m0_axis_tdata  (),
    .m0_axis_tkeep  (),
    .m0_axis_tdest  (),
    .m0_axis_tlast  (m_tlast[0]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (1'b1),
    .m1_axis_tdata  (),
    .m1_axis_tkeep  (),
    .m1_axis_tdest  (),
    .m1_axis_tlast  (m_tlast[1]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (1'b1),
    .m2_axis_tdata  (),
    .m2_axis_tkeep  (),
    .m2_axis_tdest  (),
    .m2_axis_tlast  (m_tlast[2]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (1'b1),
    .m3_axis_tdata  (),
    .m3_axis_tkeep  (),
    .m3_axis_tdest  (),
    .m3_axis_tlast  (m_tlast[3]),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Gather the control outputs, the top's ports first and then each lane's
  wire [SIGNALS-1:0] control;
  string names [SIGNALS];

  assign control[3:0] = s_tready;
  assign control[7:4] = m_tvalid;
  assign control[11:8] = m_tlast;
  assign control[12] = ring_in_ready;
  assign control[13] = ring_out_valid;

`define LANE_CONTROL(lane) \
  assign control[TOP_SIGNALS + 4 * lane + 0] = dut.u_lane``lane.in_ready; \
  assign control[TOP_SIGNALS + 4 * lane + 1] = dut.u_lane``lane.out_valid; \
  assign control[TOP_SIGNALS + 4 * lane + 2] = dut.u_lane``lane.out_last; \
  assign control[TOP_SIGNALS + 4 * lane + 3] = dut.u_lane``lane.ring_out_valid;

  `LANE_CONTROL(0)
  `LANE_CONTROL(1)
  `LANE_CONTROL(2)
  `LANE_CONTROL(3)
  `LANE_CONTROL(4)
  `LANE_CONTROL(5)
  `LANE_CONTROL(6)
  `LANE_CONTROL(7)

  initial begin
    for (int port = 0; port < 4; port++) begin
      names[port] = $sformatf("s%0d_axis_tready", port);
      names[4 + port] = $sformatf("m%0d_axis_tvalid", port);
      names[8 + port] = $sformatf("m%0d_axis_tlast", port);
    end
    names[12] = "ring_in_ready";
    names[13] = "ring_out_valid";
    for (int lane = 0; lane < LANES; lane++) begin
      names[TOP_SIGNALS + 4 * lane + 0] = $sformatf("u_lane%0d.in_ready", lane);
      names[TOP_SIGNALS + 4 * lane + 1] = $sformatf("u_lane%0d.out_valid", lane);
      names[TOP_SIGNALS + 4 * lane + 2] = $sformatf("u_lane%0d.out_last", lane);
      names[TOP_SIGNALS + 4 * lane + 3] = $sformatf("u_lane%0d.ring_out_valid", lane);
    end
  end

  int failures = 0;

  // Idle, then sample every control output on each of the last cycles
  task automatic idle_and_check(string phase);
    logic [SIGNALS-1:0] unknown;
    int bad;
    unknown = '0;
    repeat (IDLE_CYCLES - CHECK_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      for (int signal = 0; signal < SIGNALS; signal++) begin
        if ($isunknown(control[signal])) begin
          unknown[signal] = 1'b1;
        end
      end
    end
    bad = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal]) begin
        $display("xsim: %s: %s is unknown (%b) after reset", phase, names[signal], control[signal]);
        bad++;
      end
    end
    if (bad == 0) begin
      $display("xsim: %s: all %0d control outputs known: PASS", phase, SIGNALS);
    end else begin
      $display("xsim: %s: %0d of %0d control outputs unknown: FAIL", phase, bad, SIGNALS);
      failures++;
    end
  endtask

  initial begin
    $display("xsim: checking %0d control outputs, %0d of the top and %0d of the lanes",
             SIGNALS, TOP_SIGNALS, 4 * LANES);

    // Reset both domains from power-up
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("xsim: both domains released at %0t ps", $time);
    idle_and_check("reset of both domains");

    // Reset the core domain alone
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    rst_n = 1'b1;
    $display("xsim: core domain released at %0t ps", $time);
    idle_and_check("reset of the core domain alone");

    // Reset the ring domain alone
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    $display("xsim: ring domain released at %0t ps", $time);
    idle_and_check("reset of the ring domain alone");

    if (failures == 0) begin
      $display("xsim: BENCH PASS");
    end else begin
      $display("xsim: BENCH FAIL, %0d of 3 resets", failures);
    end
    $finish;
  end

endmodule
