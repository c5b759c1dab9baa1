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

  // Offer the line slot to one lane from a register, so that neither lane's
  // TREADY depends on either lane's TVALID in the same cycle. A credit that
  // returns this cycle can be spent at once. The offer is chosen at the end of
  // each cycle: a lane left waiting comes first, both waiting take turns, and
  // otherwise the lane that was just taken keeps the offer, so that one lane
  // alone can send a line every cycle. A lane that has finished its pass is not
  // offered until the pair's TLAST is out.
  logic       has_credit;
  logic [1:0] offer;
  logic [1:0] accept;

  assign has_credit = (credits != '0) | credit_return;
  assign lane_ready = offer & {2{has_credit}};
  assign accept = lane_ready & lane_valid;

  // The first out_last of a pass goes on without TLAST, or is dropped when it
  // holds no tuple. The second one carries the pair's TLAST. Both cases are
  // decoded per lane ahead of the accept to keep the path short.
  logic [1:0] other_finished;
  logic [1:0] closes_pass;
  logic [1:0] empty_first;

  assign other_finished = {finished[0], finished[1]};
  assign closes_pass = lane_last & other_finished;
  assign empty_first = lane_last & ~other_finished & {lane_count[1] == 4'd0, lane_count[0] == 4'd0};

  // Select the offered lane's line with AND-OR terms, which map to AO cells.
  // The select comes from the offer register alone; the line is loaded
  // downstream only when line_valid is high.
  assign line_valid = |(accept & ~empty_first);
  assign line_data = (lane_data[0] & {512{offer[0]}}) | (lane_data[1] & {512{offer[1]}});
  assign line_count = (lane_count[0] & {4{offer[0]}}) | (lane_count[1] & {4{offer[1]}});
  assign line_dest = (lane_dest[0] & {4{offer[0]}}) | (lane_dest[1] & {4{offer[1]}});
  assign line_last = |(accept & closes_pass);

  // track finished lanes, the round robin turn and the next offer
  logic [1:0] finished_next;
  logic       prefer_high_next;
  logic [1:0] waiting;
  logic [1:0] taken;
  logic [1:0] free_lanes;
  logic [1:0] turn;
  logic [1:0] offer_next;

  always_comb begin
    finished_next = finished;
    if (|(accept & closes_pass)) begin
      finished_next = 2'b00;
    end else if (|accept) begin
      finished_next = finished | (accept & lane_last);
    end
    prefer_high_next = (|accept) ? accept[0] : prefer_high;
    free_lanes = ~finished_next;
    waiting = lane_valid & ~accept & free_lanes;
    taken = accept & free_lanes;
    turn = prefer_high_next ? 2'b10 : 2'b01;
    if (waiting == 2'b11) begin
      offer_next = turn;
    end else if (waiting != 2'b00) begin
      offer_next = waiting;
    end else if (taken != 2'b00) begin
      offer_next = taken;
    end else if ((offer & free_lanes) != 2'b00) begin
      offer_next = offer & free_lanes;
    end else if (free_lanes == 2'b11) begin
      offer_next = turn;
    end else begin
      offer_next = free_lanes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 2'b00;
      prefer_high <= 1'b0;
      offer <= 2'b01;
    end else begin
      finished <= finished_next;
      prefer_high <= prefer_high_next;
      offer <= offer_next;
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
