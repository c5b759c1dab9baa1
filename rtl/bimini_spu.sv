// Bimini-SPU top level

module bimini_spu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // input stream 0
  input  logic         s0_axis_tvalid,
  output logic         s0_axis_tready,
  input  logic [511:0] s0_axis_tdata,
  input  logic [63:0]  s0_axis_tkeep,
  input  logic         s0_axis_tlast,
  // input stream 1
  input  logic         s1_axis_tvalid,
  output logic         s1_axis_tready,
  input  logic [511:0] s1_axis_tdata,
  input  logic [63:0]  s1_axis_tkeep,
  input  logic         s1_axis_tlast,
  // input stream 2
  input  logic         s2_axis_tvalid,
  output logic         s2_axis_tready,
  input  logic [511:0] s2_axis_tdata,
  input  logic [63:0]  s2_axis_tkeep,
  input  logic         s2_axis_tlast,
  // input stream 3
  input  logic         s3_axis_tvalid,
  output logic         s3_axis_tready,
  input  logic [511:0] s3_axis_tdata,
  input  logic [63:0]  s3_axis_tkeep,
  input  logic         s3_axis_tlast,
  // output stream 0
  output logic         m0_axis_tvalid,
  input  logic         m0_axis_tready,
  output logic [511:0] m0_axis_tdata,
  output logic [63:0]  m0_axis_tkeep,
  output logic [3:0]   m0_axis_tdest,
  output logic         m0_axis_tlast,
  // output stream 1
  output logic         m1_axis_tvalid,
  input  logic         m1_axis_tready,
  output logic [511:0] m1_axis_tdata,
  output logic [63:0]  m1_axis_tkeep,
  output logic [3:0]   m1_axis_tdest,
  output logic         m1_axis_tlast,
  // output stream 2
  output logic         m2_axis_tvalid,
  input  logic         m2_axis_tready,
  output logic [511:0] m2_axis_tdata,
  output logic [63:0]  m2_axis_tkeep,
  output logic [3:0]   m2_axis_tdest,
  output logic         m2_axis_tlast,
  // output stream 3
  output logic         m3_axis_tvalid,
  input  logic         m3_axis_tready,
  output logic [511:0] m3_axis_tdata,
  output logic [63:0]  m3_axis_tkeep,
  output logic [3:0]   m3_axis_tdest,
  output logic         m3_axis_tlast,

  // configuration ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // Haul registers between each merge and its output FIFO, so that no stage
  // spans more than about 300 um. The output pins of pairs 0 to 2 lie on the
  // north edge straight above their merges, and pair 3 sits under the notch,
  // about 200 um east of its pins.
  localparam int HAUL_STAGES0 = 0;
  localparam int HAUL_STAGES1 = 0;
  localparam int HAUL_STAGES2 = 0;
  localparam int HAUL_STAGES3 = 1;

  // A line granted in cycle 0 passes the haul registers, enters the output
  // register one edge later and leaves on the next. Its credit is registered
  // beside the pins and returns through stages - 1 more registers, and the
  // merge spends it in the cycle it arrives. The round trip is 2 * stages + 1
  // cycles (2 without a haul), and a FIFO of that many lines lets the pair
  // send a line every cycle.
  function automatic int round_trip(input int stages);
    if (stages == 0) begin
      return 2;
    end
    return 2 * stages + 1;
  endfunction

  localparam int LINES0 = round_trip(HAUL_STAGES0);
  localparam int LINES1 = round_trip(HAUL_STAGES1);
  localparam int LINES2 = round_trip(HAUL_STAGES2);
  localparam int LINES3 = round_trip(HAUL_STAGES3);

  // resets
  logic [7:0] lane_rst_n;
  logic [3:0] slice_rst_n;
  logic [3:0] merge_rst_n;
  logic [3:0] fifo_rst_n;
  logic [7:0] lane_ring_rst_n;
  logic       node_ring_rst_n;
  logic       exit_ring_rst_n;

  spu_top_resets u_resets (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .lane_rst_n      (lane_rst_n),
    .slice_rst_n     (slice_rst_n),
    .merge_rst_n     (merge_rst_n),
    .fifo_rst_n      (fifo_rst_n),
    .lane_ring_rst_n (lane_ring_rst_n),
    .node_ring_rst_n (node_ring_rst_n),
    .exit_ring_rst_n (exit_ring_rst_n)
  );

  // lane inputs
  logic [7:0]        lane_in_valid;
  logic [7:0]        lane_in_ready;
  logic [7:0][255:0] lane_in_data;
  logic [7:0][2:0]   lane_in_count;
  logic [7:0]        lane_in_last;
  logic [7:0]        lane_in_apply;

  // lane outputs
  logic [7:0]        lane_out_valid;
  logic [7:0]        lane_out_ready;
  logic [7:0][511:0] lane_out_data;
  logic [7:0][3:0]   lane_out_count;
  logic [7:0][3:0]   lane_out_dest;
  logic [7:0]        lane_out_last;

  // merged lines and credits at the merge side
  logic [3:0]        merge_valid;
  logic [3:0][511:0] merge_data;
  logic [3:0][3:0]   merge_count;
  logic [3:0][3:0]   merge_dest;
  logic [3:0]        merge_last;
  logic [3:0]        merge_credit;

  // merged lines and credits at the FIFO side
  logic [3:0]        fifo_valid;
  logic [3:0][511:0] fifo_data;
  logic [3:0][3:0]   fifo_count;
  logic [3:0][3:0]   fifo_dest;
  logic [3:0]        fifo_last;
  logic [3:0]        fifo_credit;

  logic [3:0]        unpacked;
  logic              apply_returned;

  // pair 0
  input_slice u_slice0 (
    .clk          (clk),
    .rst_n        (slice_rst_n[0]),
    .scan_en      (scan_en),
    .s_tvalid     (s0_axis_tvalid),
    .s_tready     (s0_axis_tready),
    .s_tdata      (s0_axis_tdata),
    .s_tkeep      (s0_axis_tkeep),
    .s_tlast      (s0_axis_tlast),
    .apply_notice (apply_returned),
    .lane_valid   (lane_in_valid[1:0]),
    .lane_ready   (lane_in_ready[1:0]),
    .lane_data    (lane_in_data[1:0]),
    .lane_count   (lane_in_count[1:0]),
    .lane_last    (lane_in_last[1:0]),
    .lane_apply   (lane_in_apply[1:0]),
    .unpacked     (unpacked[0])
  );

  output_merge #(
    .CREDITS (LINES0)
  ) u_merge0 (
    .clk           (clk),
    .rst_n         (merge_rst_n[0]),
    .lane_valid    (lane_out_valid[1:0]),
    .lane_ready    (lane_out_ready[1:0]),
    .lane_data     (lane_out_data[1:0]),
    .lane_count    (lane_out_count[1:0]),
    .lane_dest     (lane_out_dest[1:0]),
    .lane_last     (lane_out_last[1:0]),
    .line_valid    (merge_valid[0]),
    .line_data     (merge_data[0]),
    .line_count    (merge_count[0]),
    .line_dest     (merge_dest[0]),
    .line_last     (merge_last[0]),
    .credit_return (merge_credit[0])
  );

  haul_stage #(
    .STAGES (HAUL_STAGES0)
  ) u_haul0 (
    .clk         (clk),
    .rst_n       (merge_rst_n[0]),
    .scan_en     (scan_en),
    .near_valid  (merge_valid[0]),
    .near_data   (merge_data[0]),
    .near_count  (merge_count[0]),
    .near_dest   (merge_dest[0]),
    .near_last   (merge_last[0]),
    .near_credit (merge_credit[0]),
    .far_valid   (fifo_valid[0]),
    .far_data    (fifo_data[0]),
    .far_count   (fifo_count[0]),
    .far_dest    (fifo_dest[0]),
    .far_last    (fifo_last[0]),
    .far_credit  (fifo_credit[0])
  );

  output_fifo #(
    .DEPTH (LINES0)
  ) u_fifo0 (
    .clk           (clk),
    .rst_n         (fifo_rst_n[0]),
    .scan_en       (scan_en),
    .line_valid    (fifo_valid[0]),
    .line_data     (fifo_data[0]),
    .line_count    (fifo_count[0]),
    .line_dest     (fifo_dest[0]),
    .line_last     (fifo_last[0]),
    .credit_return (fifo_credit[0]),
    .m_tvalid      (m0_axis_tvalid),
    .m_tready      (m0_axis_tready),
    .m_tdata       (m0_axis_tdata),
    .m_tkeep       (m0_axis_tkeep),
    .m_tdest       (m0_axis_tdest),
    .m_tlast       (m0_axis_tlast)
  );

  // pair 1
  input_slice u_slice1 (
    .clk          (clk),
    .rst_n        (slice_rst_n[1]),
    .scan_en      (scan_en),
    .s_tvalid     (s1_axis_tvalid),
    .s_tready     (s1_axis_tready),
    .s_tdata      (s1_axis_tdata),
    .s_tkeep      (s1_axis_tkeep),
    .s_tlast      (s1_axis_tlast),
    .apply_notice (apply_returned),
    .lane_valid   (lane_in_valid[3:2]),
    .lane_ready   (lane_in_ready[3:2]),
    .lane_data    (lane_in_data[3:2]),
    .lane_count   (lane_in_count[3:2]),
    .lane_last    (lane_in_last[3:2]),
    .lane_apply   (lane_in_apply[3:2]),
    .unpacked     (unpacked[1])
  );

  output_merge #(
    .CREDITS (LINES1)
  ) u_merge1 (
    .clk           (clk),
    .rst_n         (merge_rst_n[1]),
    .lane_valid    (lane_out_valid[3:2]),
    .lane_ready    (lane_out_ready[3:2]),
    .lane_data     (lane_out_data[3:2]),
    .lane_count    (lane_out_count[3:2]),
    .lane_dest     (lane_out_dest[3:2]),
    .lane_last     (lane_out_last[3:2]),
    .line_valid    (merge_valid[1]),
    .line_data     (merge_data[1]),
    .line_count    (merge_count[1]),
    .line_dest     (merge_dest[1]),
    .line_last     (merge_last[1]),
    .credit_return (merge_credit[1])
  );

  haul_stage #(
    .STAGES (HAUL_STAGES1)
  ) u_haul1 (
    .clk         (clk),
    .rst_n       (merge_rst_n[1]),
    .scan_en     (scan_en),
    .near_valid  (merge_valid[1]),
    .near_data   (merge_data[1]),
    .near_count  (merge_count[1]),
    .near_dest   (merge_dest[1]),
    .near_last   (merge_last[1]),
    .near_credit (merge_credit[1]),
    .far_valid   (fifo_valid[1]),
    .far_data    (fifo_data[1]),
    .far_count   (fifo_count[1]),
    .far_dest    (fifo_dest[1]),
    .far_last    (fifo_last[1]),
    .far_credit  (fifo_credit[1])
  );

  output_fifo #(
    .DEPTH (LINES1)
  ) u_fifo1 (
    .clk           (clk),
    .rst_n         (fifo_rst_n[1]),
    .scan_en       (scan_en),
    .line_valid    (fifo_valid[1]),
    .line_data     (fifo_data[1]),
    .line_count    (fifo_count[1]),
    .line_dest     (fifo_dest[1]),
    .line_last     (fifo_last[1]),
    .credit_return (fifo_credit[1]),
    .m_tvalid      (m1_axis_tvalid),
    .m_tready      (m1_axis_tready),
    .m_tdata       (m1_axis_tdata),
    .m_tkeep       (m1_axis_tkeep),
    .m_tdest       (m1_axis_tdest),
    .m_tlast       (m1_axis_tlast)
  );

  // pair 2
  input_slice u_slice2 (
    .clk          (clk),
    .rst_n        (slice_rst_n[2]),
    .scan_en      (scan_en),
    .s_tvalid     (s2_axis_tvalid),
    .s_tready     (s2_axis_tready),
    .s_tdata      (s2_axis_tdata),
    .s_tkeep      (s2_axis_tkeep),
    .s_tlast      (s2_axis_tlast),
    .apply_notice (apply_returned),
    .lane_valid   (lane_in_valid[5:4]),
    .lane_ready   (lane_in_ready[5:4]),
    .lane_data    (lane_in_data[5:4]),
    .lane_count   (lane_in_count[5:4]),
    .lane_last    (lane_in_last[5:4]),
    .lane_apply   (lane_in_apply[5:4]),
    .unpacked     (unpacked[2])
  );

  output_merge #(
    .CREDITS (LINES2)
  ) u_merge2 (
    .clk           (clk),
    .rst_n         (merge_rst_n[2]),
    .lane_valid    (lane_out_valid[5:4]),
    .lane_ready    (lane_out_ready[5:4]),
    .lane_data     (lane_out_data[5:4]),
    .lane_count    (lane_out_count[5:4]),
    .lane_dest     (lane_out_dest[5:4]),
    .lane_last     (lane_out_last[5:4]),
    .line_valid    (merge_valid[2]),
    .line_data     (merge_data[2]),
    .line_count    (merge_count[2]),
    .line_dest     (merge_dest[2]),
    .line_last     (merge_last[2]),
    .credit_return (merge_credit[2])
  );

  haul_stage #(
    .STAGES (HAUL_STAGES2)
  ) u_haul2 (
    .clk         (clk),
    .rst_n       (merge_rst_n[2]),
    .scan_en     (scan_en),
    .near_valid  (merge_valid[2]),
    .near_data   (merge_data[2]),
    .near_count  (merge_count[2]),
    .near_dest   (merge_dest[2]),
    .near_last   (merge_last[2]),
    .near_credit (merge_credit[2]),
    .far_valid   (fifo_valid[2]),
    .far_data    (fifo_data[2]),
    .far_count   (fifo_count[2]),
    .far_dest    (fifo_dest[2]),
    .far_last    (fifo_last[2]),
    .far_credit  (fifo_credit[2])
  );

  output_fifo #(
    .DEPTH (LINES2)
  ) u_fifo2 (
    .clk           (clk),
    .rst_n         (fifo_rst_n[2]),
    .scan_en       (scan_en),
    .line_valid    (fifo_valid[2]),
    .line_data     (fifo_data[2]),
    .line_count    (fifo_count[2]),
    .line_dest     (fifo_dest[2]),
    .line_last     (fifo_last[2]),
    .credit_return (fifo_credit[2]),
    .m_tvalid      (m2_axis_tvalid),
    .m_tready      (m2_axis_tready),
    .m_tdata       (m2_axis_tdata),
    .m_tkeep       (m2_axis_tkeep),
    .m_tdest       (m2_axis_tdest),
    .m_tlast       (m2_axis_tlast)
  );

  // pair 3
  input_slice u_slice3 (
    .clk          (clk),
    .rst_n        (slice_rst_n[3]),
    .scan_en      (scan_en),
    .s_tvalid     (s3_axis_tvalid),
    .s_tready     (s3_axis_tready),
    .s_tdata      (s3_axis_tdata),
    .s_tkeep      (s3_axis_tkeep),
    .s_tlast      (s3_axis_tlast),
    .apply_notice (apply_returned),
    .lane_valid   (lane_in_valid[7:6]),
    .lane_ready   (lane_in_ready[7:6]),
    .lane_data    (lane_in_data[7:6]),
    .lane_count   (lane_in_count[7:6]),
    .lane_last    (lane_in_last[7:6]),
    .lane_apply   (lane_in_apply[7:6]),
    .unpacked     (unpacked[3])
  );

  output_merge #(
    .CREDITS (LINES3)
  ) u_merge3 (
    .clk           (clk),
    .rst_n         (merge_rst_n[3]),
    .lane_valid    (lane_out_valid[7:6]),
    .lane_ready    (lane_out_ready[7:6]),
    .lane_data     (lane_out_data[7:6]),
    .lane_count    (lane_out_count[7:6]),
    .lane_dest     (lane_out_dest[7:6]),
    .lane_last     (lane_out_last[7:6]),
    .line_valid    (merge_valid[3]),
    .line_data     (merge_data[3]),
    .line_count    (merge_count[3]),
    .line_dest     (merge_dest[3]),
    .line_last     (merge_last[3]),
    .credit_return (merge_credit[3])
  );

  haul_stage #(
    .STAGES (HAUL_STAGES3)
  ) u_haul3 (
    .clk         (clk),
    .rst_n       (merge_rst_n[3]),
    .scan_en     (scan_en),
    .near_valid  (merge_valid[3]),
    .near_data   (merge_data[3]),
    .near_count  (merge_count[3]),
    .near_dest   (merge_dest[3]),
    .near_last   (merge_last[3]),
    .near_credit (merge_credit[3]),
    .far_valid   (fifo_valid[3]),
    .far_data    (fifo_data[3]),
    .far_count   (fifo_count[3]),
    .far_dest    (fifo_dest[3]),
    .far_last    (fifo_last[3]),
    .far_credit  (fifo_credit[3])
  );

  output_fifo #(
    .DEPTH (LINES3)
  ) u_fifo3 (
    .clk           (clk),
    .rst_n         (fifo_rst_n[3]),
    .scan_en       (scan_en),
    .line_valid    (fifo_valid[3]),
    .line_data     (fifo_data[3]),
    .line_count    (fifo_count[3]),
    .line_dest     (fifo_dest[3]),
    .line_last     (fifo_last[3]),
    .credit_return (fifo_credit[3]),
    .m_tvalid      (m3_axis_tvalid),
    .m_tready      (m3_axis_tready),
    .m_tdata       (m3_axis_tdata),
    .m_tkeep       (m3_axis_tkeep),
    .m_tdest       (m3_axis_tdest),
    .m_tlast       (m3_axis_tlast)
  );

  // configuration ring, node 0 first and back through the top
  logic [8:0]      ring_valid;
  logic [8:0][7:0] ring_data;

  ring_node0 u_ring_node0 (
    .ring_clk   (ring_clk),
    .ring_rst_n (node_ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_ready   (ring_in_ready),
    .in_data    (ring_in_data),
    .out_valid  (ring_valid[0]),
    .out_data   (ring_data[0]),
    .unpacked   (unpacked)
  );

  ring_exit u_ring_exit (
    .ring_clk   (ring_clk),
    .ring_rst_n (exit_ring_rst_n),
    .in_valid   (ring_valid[8]),
    .in_data    (ring_data[8]),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // Tell the input slices of every apply that came back. The notice watches
  // the exit register's input, so its flag rises on the edge that puts the
  // header on ring_out_data.
  apply_notice u_apply_notice (
    .ring_clk   (ring_clk),
    .ring_rst_n (exit_ring_rst_n),
    .ring_valid (ring_valid[8]),
    .ring_op    (ring_data[8][2:0]),
    .clk        (clk),
    .notice     (apply_returned)
  );

  // lanes

  spu_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_rst_n[0]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .in_valid       (lane_in_valid[0]),
    .in_ready       (lane_in_ready[0]),
    .in_data        (lane_in_data[0]),
    .in_count       (lane_in_count[0]),
    .in_last        (lane_in_last[0]),
    .in_apply       (lane_in_apply[0]),
    .out_valid      (lane_out_valid[0]),
    .out_ready      (lane_out_ready[0]),
    .out_data       (lane_out_data[0]),
    .out_count      (lane_out_count[0]),
    .out_dest       (lane_out_dest[0]),
    .out_last       (lane_out_last[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  spu_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_rst_n[1]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .in_valid       (lane_in_valid[1]),
    .in_ready       (lane_in_ready[1]),
    .in_data        (lane_in_data[1]),
    .in_count       (lane_in_count[1]),
    .in_last        (lane_in_last[1]),
    .in_apply       (lane_in_apply[1]),
    .out_valid      (lane_out_valid[1]),
    .out_ready      (lane_out_ready[1]),
    .out_data       (lane_out_data[1]),
    .out_count      (lane_out_count[1]),
    .out_dest       (lane_out_dest[1]),
    .out_last       (lane_out_last[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  spu_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_rst_n[2]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .in_valid       (lane_in_valid[2]),
    .in_ready       (lane_in_ready[2]),
    .in_data        (lane_in_data[2]),
    .in_count       (lane_in_count[2]),
    .in_last        (lane_in_last[2]),
    .in_apply       (lane_in_apply[2]),
    .out_valid      (lane_out_valid[2]),
    .out_ready      (lane_out_ready[2]),
    .out_data       (lane_out_data[2]),
    .out_count      (lane_out_count[2]),
    .out_dest       (lane_out_dest[2]),
    .out_last       (lane_out_last[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  spu_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_rst_n[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .in_valid       (lane_in_valid[3]),
    .in_ready       (lane_in_ready[3]),
    .in_data        (lane_in_data[3]),
    .in_count       (lane_in_count[3]),
    .in_last        (lane_in_last[3]),
    .in_apply       (lane_in_apply[3]),
    .out_valid      (lane_out_valid[3]),
    .out_ready      (lane_out_ready[3]),
    .out_data       (lane_out_data[3]),
    .out_count      (lane_out_count[3]),
    .out_dest       (lane_out_dest[3]),
    .out_last       (lane_out_last[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  spu_lane u_lane4 (
    .clk            (clk),
    .rst_n          (lane_rst_n[4]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .in_valid       (lane_in_valid[4]),
    .in_ready       (lane_in_ready[4]),
    .in_data        (lane_in_data[4]),
    .in_count       (lane_in_count[4]),
    .in_last        (lane_in_last[4]),
    .in_apply       (lane_in_apply[4]),
    .out_valid      (lane_out_valid[4]),
    .out_ready      (lane_out_ready[4]),
    .out_data       (lane_out_data[4]),
    .out_count      (lane_out_count[4]),
    .out_dest       (lane_out_dest[4]),
    .out_last       (lane_out_last[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  spu_lane u_lane5 (
    .clk            (clk),
    .rst_n          (lane_rst_n[5]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[5]),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .in_valid       (lane_in_valid[5]),
    .in_ready       (lane_in_ready[5]),
    .in_data        (lane_in_data[5]),
    .in_count       (lane_in_count[5]),
    .in_last        (lane_in_last[5]),
    .in_apply       (lane_in_apply[5]),
    .out_valid      (lane_out_valid[5]),
    .out_ready      (lane_out_ready[5]),
    .out_data       (lane_out_data[5]),
    .out_count      (lane_out_count[5]),
    .out_dest       (lane_out_dest[5]),
    .out_last       (lane_out_last[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  spu_lane u_lane6 (
    .clk            (clk),
    .rst_n          (lane_rst_n[6]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[6]),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .in_valid       (lane_in_valid[6]),
    .in_ready       (lane_in_ready[6]),
    .in_data        (lane_in_data[6]),
    .in_count       (lane_in_count[6]),
    .in_last        (lane_in_last[6]),
    .in_apply       (lane_in_apply[6]),
    .out_valid      (lane_out_valid[6]),
    .out_ready      (lane_out_ready[6]),
    .out_data       (lane_out_data[6]),
    .out_count      (lane_out_count[6]),
    .out_dest       (lane_out_dest[6]),
    .out_last       (lane_out_last[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[17:16]),
    .scan_out       (scan_out[17:16])
  );

  spu_lane u_lane7 (
    .clk            (clk),
    .rst_n          (lane_rst_n[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (lane_ring_rst_n[7]),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .in_valid       (lane_in_valid[7]),
    .in_ready       (lane_in_ready[7]),
    .in_data        (lane_in_data[7]),
    .in_count       (lane_in_count[7]),
    .in_last        (lane_in_last[7]),
    .in_apply       (lane_in_apply[7]),
    .out_valid      (lane_out_valid[7]),
    .out_ready      (lane_out_ready[7]),
    .out_data       (lane_out_data[7]),
    .out_count      (lane_out_count[7]),
    .out_dest       (lane_out_dest[7]),
    .out_last       (lane_out_last[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:18]),
    .scan_out       (scan_out[19:18])
  );

  // Chains 0 to 3 belong to the top and are tied low until scan insertion.
  assign scan_out[3:0] = 4'b0000;

  // The top's own chain inputs stay open until scan insertion connects them,
  // so the lint warning for the unused bits is waived here.
  // verilator lint_off UNUSEDSIGNAL
  logic [3:0] top_scan_in;
  // verilator lint_on UNUSEDSIGNAL

  assign top_scan_in = scan_in[3:0];

endmodule
