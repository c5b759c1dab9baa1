// Bitonic compare stage

module sort_stage #(
  parameter int N = 8,
  parameter int BLOCK = 2,
  parameter int STRIDE = 1,
  parameter int WIDTH = 71,
  parameter int KEY_BITS = 7
) (
  input  logic [N-1:0][WIDTH-1:0] tuples_in,
  output logic [N-1:0][WIDTH-1:0] tuples_out
);

  for (genvar i = 0; i < N; i++) begin : g_position
    if ((i & STRIDE) == 0) begin : g_pair
      localparam int PARTNER = i + STRIDE;
      localparam bit ASCENDING = (i & BLOCK) == 0;

      logic greater;
      logic swap;

      // compare on {ID, index} only
      assign greater = tuples_in[i][WIDTH-1 -: KEY_BITS] > tuples_in[PARTNER][WIDTH-1 -: KEY_BITS];
      assign swap = ASCENDING ? greater : !greater;
      assign tuples_out[i] = swap ? tuples_in[PARTNER] : tuples_in[i];
      assign tuples_out[PARTNER] = swap ? tuples_in[i] : tuples_in[PARTNER];
    end
  end

endmodule
