// Partition ID extract

module id_extract
  import spu_pkg::*;
#(
  parameter int BATCH = 8,
  parameter int INDEX_BITS = $clog2(BATCH),
  parameter int SORT_BITS = TUPLE_BITS + ID_BITS + INDEX_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic [SHIFT_BITS-1:0]             shift,

  input  logic                              batch_valid,
  input  logic [BATCH*TUPLE_BITS-1:0]       batch_data,
  input  logic [$clog2(BATCH+1)-1:0]        batch_count,
  input  logic                              batch_last,

  output logic                              tagged_valid,
  output logic [BATCH-1:0][SORT_BITS-1:0]   tagged_tuples,
  output logic [$clog2(BATCH+1)-1:0]        tagged_count,
  output logic                              tagged_last
);

  localparam int COUNT_BITS = $clog2(BATCH + 1);

  logic [BATCH-1:0][SORT_BITS-1:0] tuples;

  // tag each position with its ID and arrival index
  for (genvar p = 0; p < BATCH; p++) begin : g_position
    logic [TUPLE_BITS-1:0]       tuple;
    logic [KEY_BITS+ID_BITS-1:0] key_padded;
    logic [ID_BITS-1:0]          id;

    assign tuple = batch_data[p*TUPLE_BITS +: TUPLE_BITS];
    assign key_padded = {{ID_BITS{1'b0}}, tuple[KEY_LSB +: KEY_BITS]};
    assign id = (COUNT_BITS'(p) < batch_count) ? key_padded[6'(shift) +: ID_BITS] : EMPTY_ID;
    assign tuples[p] = {id, INDEX_BITS'(p), tuple};
  end

  // register the tagged batch
  logic tagged_clk;

  cg_cell u_tagged_cg (
    .clk     (clk),
    .en      (batch_valid),
    .test_en (scan_en),
    .gclk    (tagged_clk)
  );

  always_ff @(posedge tagged_clk) begin
    tagged_tuples <= tuples;
    tagged_count <= batch_count;
    tagged_last <= batch_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tagged_valid <= 1'b0;
    end else begin
      tagged_valid <= batch_valid;
    end
  end

endmodule
