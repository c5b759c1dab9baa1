// Bitonic compare stage with a stride per step

module sort_fold_stage #(
  parameter int N = 16,
  parameter int WIDTH = 72,
  parameter int KEY_BITS = 8,
  parameter int BLOCK_0 = 4,
  parameter int STRIDE_0 = 1,
  parameter int BLOCK_1 = 8,
  parameter int STRIDE_1 = 2,
  parameter int BLOCK_2 = 16,
  parameter int STRIDE_2 = 8,
  parameter int BLOCK_3 = 16,
  parameter int STRIDE_3 = 2
) (
  input  logic [1:0]              step,
  input  logic [N-1:0][WIDTH-1:0] tuples_in,
  output logic [N-1:0][WIDTH-1:0] tuples_out
);

  for (genvar i = 0; i < N; i++) begin : g_position
    logic [WIDTH-1:0] partner;
    logic             lower;
    logic             ascending;
    logic             greater;
    logic             take_partner;

    // select partner and direction for this step
    always_comb begin
      case (step)
        2'd0: begin
          partner = tuples_in[i ^ STRIDE_0];
          lower = (i & STRIDE_0) == 0;
          ascending = (i & BLOCK_0) == 0;
        end
        2'd1: begin
          partner = tuples_in[i ^ STRIDE_1];
          lower = (i & STRIDE_1) == 0;
          ascending = (i & BLOCK_1) == 0;
        end
        2'd2: begin
          partner = tuples_in[i ^ STRIDE_2];
          lower = (i & STRIDE_2) == 0;
          ascending = (i & BLOCK_2) == 0;
        end
        default: begin
          partner = tuples_in[i ^ STRIDE_3];
          lower = (i & STRIDE_3) == 0;
          ascending = (i & BLOCK_3) == 0;
        end
      endcase
    end

    // keep the smaller key where the direction asks for it
    assign greater = tuples_in[i][WIDTH-1 -: KEY_BITS] > partner[WIDTH-1 -: KEY_BITS];
    assign take_partner = (lower == ascending) ? greater : !greater;
    assign tuples_out[i] = take_partner ? partner : tuples_in[i];
  end

endmodule
