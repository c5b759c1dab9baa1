// Configuration ring node 0

module ring_node0
  import spu_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,

  // ring input port
  input  logic       in_valid,
  output logic       in_ready,
  input  logic [7:0] in_data,

  // toward lane 0
  output logic       out_valid,
  output logic [7:0] out_data,

  // sticky flags from the core domain
  input  logic [3:0] unpacked
);

  localparam logic [31:0] IDENT_VALUE = 32'h4253_5055;
  localparam logic [7:0]  REG_IDENT = 8'h00;
  localparam logic [7:0]  REG_STATUS = 8'h01;
  localparam logic [7:0]  REG_SCRATCH = 8'h02;

  // hold off the ring while in reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= 1'b1;
    end
  end

  logic accept;

  assign accept = in_valid & in_ready;

  // byte position within the frame
  logic [2:0] position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
    end else if (accept) begin
      if (position == 3'(RING_FRAME_BYTES - 1)) begin
        position <= '0;
      end else begin
        position <= position + 3'd1;
      end
    end
  end

  // decode the header byte
  logic                     header;
  logic                     header_bcast;
  logic [RING_HOP_BITS-1:0] header_hop;
  logic                     header_take;
  logic [RING_HOP_BITS-1:0] hop_out;

  assign header = accept & (position == '0);
  assign header_bcast = in_data[7];
  assign header_hop = in_data[6:3];

  // Node 0 is no lane, so it passes broadcast frames untouched.
  assign header_take = !header_bcast & (header_hop == '0);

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

  // remember the frame that node 0 takes
  logic       frame_take;
  logic [2:0] frame_op;
  logic [7:0] frame_address;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_take <= 1'b0;
      frame_op <= '0;
      frame_address <= '0;
    end else if (header) begin
      frame_take <= header_take;
      frame_op <= in_data[2:0];
    end else if (accept & (position == 3'd1)) begin
      frame_address <= in_data;
    end
  end

  // bring STATUS into the ring domain
  logic [3:0] status;

  for (genvar i = 0; i < 4; i++) begin : g_status
    sync_2ff u_status_sync (
      .clk (ring_clk),
      .d   (unpacked[i]),
      .q   (status[i])
    );
  end

  // SCRATCH takes each data byte of a write as it passes
  logic [31:0] scratch;
  logic [1:0]  data_byte;
  logic        data_phase;

  assign data_phase = accept & (position >= 3'd2);
  assign data_byte = 2'(position - 3'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      scratch <= '0;
    end else if (data_phase & frame_take & (frame_op == RING_OP_WRITE) & (frame_address == REG_SCRATCH)) begin
      case (data_byte)
        2'd0: scratch[7:0] <= in_data;
        2'd1: scratch[15:8] <= in_data;
        2'd2: scratch[23:16] <= in_data;
        default: scratch[31:24] <= in_data;
      endcase
    end
  end

  // substitute read data
  logic [31:0] read_value;
  logic [7:0]  read_byte;
  logic        read_active;

  always_comb begin
    case (frame_address)
      REG_IDENT:   read_value = IDENT_VALUE;
      REG_STATUS:  read_value = {28'd0, status};
      REG_SCRATCH: read_value = scratch;
      default:     read_value = '0;
    endcase
  end

  always_comb begin
    case (data_byte)
      2'd0: read_byte = read_value[7:0];
      2'd1: read_byte = read_value[15:8];
      2'd2: read_byte = read_value[23:16];
      default: read_byte = read_value[31:24];
    endcase
  end

  assign read_active = data_phase & frame_take & (frame_op == RING_OP_READ);

  // pass every byte on one ring cycle later
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid <= 1'b0;
      out_data <= '0;
    end else begin
      out_valid <= accept;
      if (header) begin
        out_data <= {header_bcast, hop_out, in_data[2:0]};
      end else if (read_active) begin
        out_data <= read_byte;
      end else begin
        out_data <= in_data;
      end
    end
  end

endmodule
