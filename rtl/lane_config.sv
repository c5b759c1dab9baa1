// Lane configuration, core side

module lane_config
  import spu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  apply_request,
  input  logic [SHIFT_BITS-1:0] ring_shift,
  output logic                  apply_ack,

  input  logic                  batch_valid,
  input  logic                  batch_last,
  input  logic                  batch_apply,
  output logic [SHIFT_BITS-1:0] shift
);

  // synchronize the apply request
  logic request_sync;
  logic request_seen;
  logic capture;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (apply_request),
    .q   (request_sync)
  );

  // The edge detector has no reset and follows the request during a core
  // reset, so the end of a core reset never looks like a new request.
  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign capture = rst_n & request_sync & !request_seen;
  assign apply_ack = request_seen;

  // capture into the pending copy
  logic [SHIFT_BITS-1:0] pending_shift;
  logic [SHIFT_BITS-1:0] applied_shift;
  logic                  pass_start;
  logic                  take_pending;

  // ring_shift is held by the ring node from before the request rises until the
  // acknowledge falls, so it is stable whenever capture is high.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_shift <= '0;
    end else if (capture) begin
      pending_shift <= ring_shift;
    end
  end

  // apply at the first batch of a flagged pass
  assign take_pending = pass_start & batch_apply;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_start <= 1'b1;
      applied_shift <= '0;
    end else if (batch_valid) begin
      pass_start <= batch_last;
      if (take_pending) begin
        applied_shift <= pending_shift;
      end
    end
  end

  // The first batch of a flagged pass is tagged with the pending value in the
  // same cycle in which it becomes the applied one.
  assign shift = take_pending ? pending_shift : applied_shift;

endmodule
