// Bimini-SPU lane

module spu_lane
  import spu_pkg::*;
#(
  parameter int BATCH = 4
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic [2:0]   in_count,
  input  logic         in_last,
  input  logic         in_apply,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [3:0]   out_count,
  output logic [3:0]   out_dest,
  output logic         out_last,

  input  logic         scan_en,
  // Scan inputs connect only when the chains are inserted.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  localparam int COUNT_BITS = $clog2(BATCH + 1);
  localparam int INDEX_BITS = $clog2(BATCH);
  localparam int SORT_BITS = TUPLE_BITS + ID_BITS + INDEX_BITS;

  // join the configuration ring
  logic                  apply_request;
  logic                  apply_ack;
  logic [SHIFT_BITS-1:0] ring_shift;

  lane_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .apply_request  (apply_request),
    .apply_ack      (apply_ack),
    .shift          (ring_shift)
  );

  // form batches
  logic                          sched_credit;
  logic                          batch_valid;
  logic [BATCH*TUPLE_BITS-1:0]   batch_data;
  logic [COUNT_BITS-1:0]         batch_count;
  logic                          batch_last;
  logic                          batch_apply;

  lane_input #(
    .BATCH (BATCH)
  ) u_input (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_last      (in_last),
    .in_apply     (in_apply),
    .sched_credit (sched_credit),
    .batch_valid  (batch_valid),
    .batch_data   (batch_data),
    .batch_count  (batch_count),
    .batch_last   (batch_last),
    .batch_apply  (batch_apply)
  );

  // keep the core copy of the configuration
  logic [SHIFT_BITS-1:0] shift;

  lane_config u_config (
    .clk           (clk),
    .rst_n         (rst_n),
    .apply_request (apply_request),
    .ring_shift    (ring_shift),
    .apply_ack     (apply_ack),
    .batch_valid   (batch_valid),
    .batch_last    (batch_last),
    .batch_apply   (batch_apply),
    .shift         (shift)
  );

  // extract partition IDs
  logic                            tagged_valid;
  logic [BATCH-1:0][SORT_BITS-1:0] tagged_tuples;
  logic [COUNT_BITS-1:0]           tagged_count;
  logic                            tagged_last;

  id_extract #(
    .BATCH (BATCH)
  ) u_id_extract (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .shift         (shift),
    .batch_valid   (batch_valid),
    .batch_data    (batch_data),
    .batch_count   (batch_count),
    .batch_last    (batch_last),
    .tagged_valid  (tagged_valid),
    .tagged_tuples (tagged_tuples),
    .tagged_count  (tagged_count),
    .tagged_last   (tagged_last)
  );

  // sort each batch
  logic                          sorted_valid;
  logic [BATCH*TUPLE_BITS-1:0]   sorted_data;
  logic [BATCH*ID_BITS-1:0]      sorted_id;
  logic [COUNT_BITS-1:0]         sorted_count;
  logic                          sorted_last;

  sort_network #(
    .BATCH (BATCH)
  ) u_sort (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .tagged_valid  (tagged_valid),
    .tagged_tuples (tagged_tuples),
    .tagged_count  (tagged_count),
    .tagged_last   (tagged_last),
    .sorted_valid  (sorted_valid),
    .sorted_data   (sorted_data),
    .sorted_id     (sorted_id),
    .sorted_count  (sorted_count),
    .sorted_last   (sorted_last)
  );

  // schedule, buffer and emit lines
  lane_back #(
    .BATCH (BATCH)
  ) u_back (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .sorted_valid (sorted_valid),
    .sorted_data  (sorted_data),
    .sorted_id    (sorted_id),
    .sorted_count (sorted_count),
    .sorted_last  (sorted_last),
    .sched_credit (sched_credit),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_count    (out_count),
    .out_dest     (out_dest),
    .out_last     (out_last)
  );

  assign scan_out = '0;

endmodule
