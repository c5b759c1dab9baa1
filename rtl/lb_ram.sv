// Line buffer RAM

module lb_ram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read_enable),
    .wen_in    (write_enable),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_data)
  );

  // The macro does not define a read and a write of one address on the same
  // edge. The fill-pointer table frees a line only after the cycle of its read.
  always_ff @(posedge clk) begin
    if (write_enable && read_enable) begin
      assert (write_addr != read_addr);
    end
  end

endmodule
