// Top reset distribution

module spu_top_resets (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  // core domain
  output logic [7:0] lane_rst_n,
  output logic [3:0] slice_rst_n,
  output logic [3:0] merge_rst_n,
  output logic [3:0] fifo_rst_n,

  // ring domain
  output logic [7:0] lane_ring_rst_n,
  output logic       node_ring_rst_n,
  output logic       exit_ring_rst_n
);

  // synchronize both resets
  logic core_sync_n;
  logic ring_sync_n;

  reset_sync u_core_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_sync_n)
  );

  reset_sync u_ring_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_sync_n)
  );

  // Every core unit and lane gets its reset from a register two edges behind
  // the synchronizer, so the whole core leaves reset in one cycle. The merge
  // and the output FIFO of a pair must agree on the credit count. The
  // synchronizer's output also clears these registers at once, so that the
  // units enter reset as soon as rst_n falls, whatever state the registers
  // powered up in; they still release on clock edges.
  logic core_root_n;

  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      core_root_n <= 1'b0;
    end else begin
      core_root_n <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge core_sync_n) begin
    if (!core_sync_n) begin
      lane_rst_n <= '0;
      slice_rst_n <= '0;
      merge_rst_n <= '0;
      fifo_rst_n <= '0;
    end else begin
      lane_rst_n <= {8{core_root_n}};
      slice_rst_n <= {4{core_root_n}};
      merge_rst_n <= {4{core_root_n}};
      fifo_rst_n <= {4{core_root_n}};
    end
  end

  // The lanes leave ring reset in the same ring cycle as node 0, which is
  // earlier than any byte accepted by node 0 can reach them.
  // The ring registers are cleared at once by the ring synchronizer in the
  // same way.
  logic ring_root_n;

  always_ff @(posedge ring_clk or negedge ring_sync_n) begin
    if (!ring_sync_n) begin
      ring_root_n <= 1'b0;
    end else begin
      ring_root_n <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_sync_n) begin
    if (!ring_sync_n) begin
      lane_ring_rst_n <= '0;
      node_ring_rst_n <= 1'b0;
      exit_ring_rst_n <= 1'b0;
    end else begin
      lane_ring_rst_n <= {8{ring_root_n}};
      node_ring_rst_n <= ring_root_n;
      exit_ring_rst_n <= ring_root_n;
    end
  end

endmodule
