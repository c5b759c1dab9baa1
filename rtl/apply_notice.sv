// Returned apply notice

module apply_notice
  import spu_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       ring_valid,
  input  logic [2:0] ring_op,

  input  logic       clk,
  output logic       notice
);

  // count bytes within the frame
  logic [2:0] position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (ring_valid) begin
      if (position == 3'(RING_FRAME_BYTES - 1)) begin
        position <= '0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // The flag is raised for one ring cycle per returned apply rather than
  // toggled, so that a ring reset, which clears it, never looks like a new
  // apply to the core.
  logic apply_back;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_back <= 1'b0;
    end else begin
      apply_back <= ring_valid & (position == '0) & (ring_op == RING_OP_APPLY);
    end
  end

  // bring the flag into the core domain
  logic back_sync;
  logic back_seen;

  sync_2ff u_back_sync (
    .clk (clk),
    .d   (apply_back),
    .q   (back_sync)
  );

  // The edge detector has no reset and follows the flag during a core reset,
  // as the lanes' apply capture does. The input slices clear their marks in
  // reset, so a notice in reset is lost.
  always_ff @(posedge clk) begin
    back_seen <= back_sync;
    notice <= back_sync & !back_seen;
  end

endmodule
