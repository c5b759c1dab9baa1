// Output merge for one lane pair

module output_merge #(
  parameter int CREDITS = 2
) (
  input  logic               clk,
  input  logic               rst_n,

  // lines of lanes 2i and 2i+1
  input  logic [1:0]         lane_valid,
  output logic [1:0]         lane_ready,
  input  logic [1:0][511:0]  lane_data,
  input  logic [1:0][3:0]    lane_count,
  input  logic [1:0][3:0]    lane_dest,
  input  logic [1:0]         lane_last,

  // merged lines toward the output FIFO
  output logic               line_valid,
  output logic [511:0]       line_data,
  output logic [3:0]         line_count,
  output logic [3:0]         line_dest,
  output logic               line_last,
  input  logic               credit_return
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic [CREDIT_BITS-1:0] credits;
  logic [1:0]             finished;
  logic                   prefer_high;

  // Grant round robin, and hold a lane that has finished its pass until the
  // pair's TLAST is out. A credit that returns this cycle can be spent at once.
  logic       has_credit;
  logic [1:0] eligible;
  logic [1:0] grant;

  assign has_credit = (credits != '0) | credit_return;
  assign eligible = lane_valid & ~finished;
  assign grant[0] = has_credit & eligible[0] & (!eligible[1] | !prefer_high);
  assign grant[1] = has_credit & eligible[1] & (!eligible[0] | prefer_high);
  assign lane_ready = grant;

  // The first out_last of a pass goes on without TLAST, or is dropped when it
  // holds no tuple. The second one carries the pair's TLAST. Both cases are
  // decoded per lane ahead of the grant to keep the path short.
  logic [1:0] other_finished;
  logic [1:0] closes_pass;
  logic [1:0] empty_first;

  assign other_finished = {finished[0], finished[1]};
  assign closes_pass = lane_last & other_finished;
  assign empty_first = lane_last & ~other_finished & {lane_count[1] == 4'd0, lane_count[0] == 4'd0};

  // select the granted line with AND-OR terms, which map to AO cells
  assign line_valid = |(grant & ~empty_first);
  assign line_data = (lane_data[0] & {512{grant[0]}}) | (lane_data[1] & {512{grant[1]}});
  assign line_count = (lane_count[0] & {4{grant[0]}}) | (lane_count[1] & {4{grant[1]}});
  assign line_dest = (lane_dest[0] & {4{grant[0]}}) | (lane_dest[1] & {4{grant[1]}});
  assign line_last = |(grant & closes_pass);

  // track finished lanes and the round robin turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 2'b00;
      prefer_high <= 1'b0;
    end else if (|grant) begin
      prefer_high <= grant[0];
      if (|(grant & closes_pass)) begin
        finished <= 2'b00;
      end else begin
        finished <= finished | (grant & lane_last);
      end
    end
  end

  // count credits for free FIFO lines
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(CREDITS);
    end else begin
      credits <= credits + CREDIT_BITS'(credit_return) - CREDIT_BITS'(line_valid);
    end
  end

  // check that no credit is returned twice
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(credit_return && credits == CREDIT_BITS'(CREDITS) && !line_valid))
        else $error("output_merge: credit returned with every credit at hand");
    end
  end

endmodule
