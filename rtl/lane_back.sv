// Lane back end

module lane_back #(parameter int BATCH = 8) (input logic clk, rst_n, scan_en, input logic sorted_valid, input logic [BATCH*64-1:0] sorted_data, input logic [BATCH*4-1:0] sorted_id, input logic [$clog2(BATCH+1)-1:0] sorted_count, input logic sorted_last, output logic sched_credit, output logic out_valid, input logic out_ready, output logic [511:0] out_data, output logic [3:0] out_count, output logic [3:0] out_dest, output logic out_last);

  import spu_pkg::*;

  localparam int RANK_BITS = $clog2(BATCH);
  localparam int RUN_BITS = $clog2(BATCH + 1);
  localparam int DONE_BITS = $clog2((BATCH + SLOTS - 1) / SLOTS + 1);
  localparam int REPORT_BITS = $clog2(2 * ((BATCH + SLOTS - 1) / SLOTS) + 1);

  // queue sorted batches
  logic                           head_valid;
  logic [BATCH*TUPLE_BITS-1:0]    head_data;
  logic [BATCH*ID_BITS-1:0]       head_id;
  logic [BATCH*RANK_BITS-1:0]     head_rank;
  logic [BATCH-1:0]               head_mask;
  logic [PARTITIONS*RUN_BITS-1:0] head_run;
  logic                           head_last;
  logic                           assign_fire;

  sched_queue #(
    .BATCH (BATCH)
  ) u_sched_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (sorted_valid),
    .in_data    (sorted_data),
    .in_id      (sorted_id),
    .in_count   (sorted_count),
    .in_last    (sorted_last),
    .credit     (sched_credit),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_id    (head_id),
    .head_rank  (head_rank),
    .head_mask  (head_mask),
    .head_run   (head_run),
    .head_last  (head_last),
    .pop        (assign_fire)
  );

  // assign slots
  logic                            place_ready;
  logic [BATCH*3-1:0]              assign_macro;
  logic [BATCH*RAM_ADDR_BITS-1:0]  assign_addr;
  logic [PARTITIONS*DONE_BITS-1:0] assign_done;
  logic                            read_fire;
  logic [PARTITIONS-1:0]           read_select;
  logic                            read_full;
  logic                            pass_done;
  logic [PARTITIONS*3-1:0]         write_offset;
  logic [PARTITIONS*3-1:0]         read_line;

  fill_pointers #(
    .BATCH (BATCH)
  ) u_fill_pointers (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_id      (head_id),
    .head_rank    (head_rank),
    .head_run     (head_run),
    .head_last    (head_last),
    .place_ready  (place_ready),
    .assign_fire  (assign_fire),
    .assign_macro (assign_macro),
    .assign_addr  (assign_addr),
    .assign_done  (assign_done),
    .read_fire    (read_fire),
    .read_select  (read_select),
    .read_full    (read_full),
    .pass_done    (pass_done),
    .write_offset (write_offset),
    .read_line    (read_line)
  );

  // schedule macro writes
  logic [SLOTS-1:0]                  write_enable;
  logic [SLOTS*RAM_ADDR_BITS-1:0]    write_addr;
  logic [SLOTS*TUPLE_BITS-1:0]       write_data;
  logic                              report_valid;
  logic [PARTITIONS*REPORT_BITS-1:0] report_lines;
  logic                              report_last;

  bank_scheduler #(
    .BATCH (BATCH)
  ) u_bank_scheduler (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .place_ready  (place_ready),
    .assign_fire  (assign_fire),
    .assign_data  (head_data),
    .assign_mask  (head_mask),
    .assign_macro (assign_macro),
    .assign_addr  (assign_addr),
    .assign_done  (assign_done),
    .assign_last  (head_last),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .report_valid (report_valid),
    .report_lines (report_lines),
    .report_last  (report_last)
  );

  // buffer lines, one macro per slot
  logic [RAM_ADDR_BITS-1:0] read_addr;
  logic [LINE_BITS-1:0]     read_data;

  for (genvar m = 0; m < SLOTS; m++) begin : g_line_buffer
    lb_ram u_lb_ram (
      .clk          (clk),
      .write_enable (write_enable[m]),
      .write_addr   (write_addr[m*RAM_ADDR_BITS +: RAM_ADDR_BITS]),
      .write_data   (write_data[m*TUPLE_BITS +: TUPLE_BITS]),
      .read_enable  (read_fire),
      .read_addr    (read_addr),
      .read_data    (read_data[m*TUPLE_BITS +: TUPLE_BITS])
    );
  end

  // emit lines through the port registers
  emitter #(
    .REPORT_BITS (REPORT_BITS)
  ) u_emitter (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .report_valid (report_valid),
    .report_lines (report_lines),
    .report_last  (report_last),
    .write_offset (write_offset),
    .read_line    (read_line),
    .read_fire    (read_fire),
    .read_select  (read_select),
    .read_full    (read_full),
    .read_addr    (read_addr),
    .pass_done    (pass_done),
    .read_data    (read_data),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_count    (out_count),
    .out_dest     (out_dest),
    .out_last     (out_last)
  );

endmodule
