// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // Neither flop has a reset, so a reset of the receiving domain never
  // changes what the crossing reports.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
