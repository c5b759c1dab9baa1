// Lane configuration ring node

module lane_ring_node
  import spu_pkg::*;
(
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  input  logic                  ring_in_valid,
  input  logic [7:0]            ring_in_data,
  output logic                  ring_out_valid,
  output logic [7:0]            ring_out_data,

  output logic                  apply_request,
  input  logic                  apply_ack,
  output logic [SHIFT_BITS-1:0] shift
);

  // count bytes within the frame
  logic [2:0] position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (ring_in_valid) begin
      if (position == 3'(RING_FRAME_BYTES - 1)) begin
        position <= '0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // synchronize the acknowledge
  logic ack_sync;
  logic apply_release;
  logic busy;

  sync_2ff u_ack_sync (
    .clk (ring_clk),
    .d   (apply_ack),
    .q   (ack_sync)
  );

  // A stale acknowledge left by a ring reset also counts as busy, so a new
  // request never rises before the core has seen the old one fall.
  assign busy = apply_request | apply_release | ack_sync;

  // decode the header byte
  logic                     header;
  logic                     header_bcast;
  logic [RING_HOP_BITS-1:0] header_hop;
  logic [2:0]               header_op;
  logic                     header_take;
  logic                     header_refuse;
  logic [RING_HOP_BITS-1:0] hop_out;
  logic [2:0]               op_out;

  assign header = ring_in_valid & (position == '0);
  assign header_bcast = ring_in_data[7];
  assign header_hop = ring_in_data[6:3];
  assign header_op = ring_in_data[2:0];
  assign header_take = (header_hop == '0) | header_bcast;
  assign header_refuse = header_take & busy & ((header_op == RING_OP_WRITE) | (header_op == RING_OP_APPLY));

  always_comb begin
    if (header_bcast) begin
      hop_out = header_hop;
    end else if (header_hop == '0) begin
      hop_out = RING_HOP_TAKEN;
    end else if (header_hop == RING_HOP_TAKEN) begin
      hop_out = header_hop;
    end else begin
      hop_out = header_hop - 4'd1;
    end
  end

  assign op_out = header_refuse ? RING_OP_REFUSED : header_op;

  // remember the frame that this node acts on
  logic       frame_take;
  logic [2:0] frame_op;
  logic [7:0] frame_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_take <= 1'b0;
      frame_op <= '0;
    end else if (header) begin
      frame_take <= header_take;
      frame_op <= op_out;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid & (position == 3'd1)) begin
      frame_address <= ring_in_data;
    end
  end

  // write the SHIFT register
  logic shift_write;

  assign shift_write = ring_in_valid & (position == 3'd2) & frame_take & (frame_op == RING_OP_WRITE) & (frame_address == LANE_REG_SHIFT);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      shift <= '0;
    end else if (shift_write) begin
      shift <= ring_in_data[SHIFT_BITS-1:0];
    end
  end

  // run the four-phase apply handshake
  logic apply_start;

  assign apply_start = header & header_take & !busy & (header_op == RING_OP_APPLY);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_request <= 1'b0;
      apply_release <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_request & ack_sync) begin
      apply_request <= 1'b0;
      apply_release <= 1'b1;
    end else if (apply_release & !ack_sync) begin
      apply_release <= 1'b0;
    end
  end

  // substitute read data
  logic       read_active;
  logic [7:0] read_byte;

  assign read_active = frame_take & (frame_op == RING_OP_READ) & (position >= 3'd2);
  assign read_byte = ((position == 3'd2) & (frame_address == LANE_REG_SHIFT)) ? 8'(shift) : 8'h00;

  // pass the byte on
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      ring_out_data <= {header_bcast, hop_out, op_out};
    end else if (read_active) begin
      ring_out_data <= read_byte;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
