// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic meta_rst_n;

  // Assert at once and release on the second clock edge. These flops are
  // left out of the scan chains, so shift never disturbs the reset tree.
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta_rst_n <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta_rst_n <= 1'b1;
      sync_rst_n <= meta_rst_n;
    end
  end

endmodule
