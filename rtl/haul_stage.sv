// Long-haul pipeline from a merge to its output FIFO

module haul_stage #(
  parameter int STAGES = 1
) (
  // A haul of zero stages is only wires and leaves these unused.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_on UNUSEDSIGNAL

  // merge side
  input  logic         near_valid,
  input  logic [511:0] near_data,
  input  logic [3:0]   near_count,
  input  logic [3:0]   near_dest,
  input  logic         near_last,
  output logic         near_credit,

  // FIFO side
  output logic         far_valid,
  output logic [511:0] far_data,
  output logic [3:0]   far_count,
  output logic [3:0]   far_dest,
  output logic         far_last,
  input  logic         far_credit
);

  // The FIFO registers each credit beside the pins, so the return path
  // needs one register fewer than the lines to have as many stages.
  localparam int RETURNS = (STAGES > 0) ? STAGES - 1 : 0;

  // Index 0 is the merge side.
  logic [STAGES:0]        valid;
  logic [STAGES:0][520:0] line;
  logic [RETURNS:0]       credit;

  assign valid[0] = near_valid;
  assign line[0] = {near_data, near_count, near_dest, near_last};
  assign credit[RETURNS] = far_credit;

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic         line_clk;
    logic [520:0] line_q;
    logic         valid_q;

    // load the line only when one is present
    cg_cell u_line_cg (
      .clk     (clk),
      .en      (valid[s]),
      .test_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_q <= line[s];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[s];
      end
    end

    assign line[s+1] = line_q;
    assign valid[s+1] = valid_q;
  end

  for (genvar r = 0; r < RETURNS; r++) begin : g_return
    logic credit_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q <= 1'b0;
      end else begin
        credit_q <= credit[r+1];
      end
    end

    assign credit[r] = credit_q;
  end

  assign far_valid = valid[STAGES];
  assign {far_data, far_count, far_dest, far_last} = line[STAGES];
  assign near_credit = credit[0];

endmodule
