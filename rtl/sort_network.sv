// Bitonic sort network

module sort_network
  import spu_pkg::*;
#(
  parameter int BATCH = 8,
  parameter int INDEX_BITS = $clog2(BATCH),
  parameter int SORT_BITS = TUPLE_BITS + ID_BITS + INDEX_BITS
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              tagged_valid,
  input  logic [BATCH-1:0][SORT_BITS-1:0]   tagged_tuples,
  input  logic [$clog2(BATCH+1)-1:0]        tagged_count,
  input  logic                              tagged_last,

  output logic                              sorted_valid,
  output logic [BATCH*TUPLE_BITS-1:0]       sorted_data,
  output logic [BATCH*ID_BITS-1:0]          sorted_id,
  output logic [$clog2(BATCH+1)-1:0]        sorted_count,
  output logic                              sorted_last
);

  localparam int COUNT_BITS = $clog2(BATCH + 1);
  localparam int SORT_KEY_BITS = ID_BITS + INDEX_BITS;
  localparam int LEVELS = $clog2(BATCH);
  localparam int COMPARE_STAGES = LEVELS * (LEVELS + 1) / 2;

  // find block size and stride of compare stage s
  function automatic int block_of(int s);
    int count;
    count = 0;
    for (int block = 2; block <= BATCH; block = block * 2) begin
      for (int stride = block / 2; stride >= 1; stride = stride / 2) begin
        if (count == s) begin
          return block;
        end
        count = count + 1;
      end
    end
    return BATCH;
  endfunction

  function automatic int stride_of(int s);
    int count;
    count = 0;
    for (int block = 2; block <= BATCH; block = block * 2) begin
      for (int stride = block / 2; stride >= 1; stride = stride / 2) begin
        if (count == s) begin
          return stride;
        end
        count = count + 1;
      end
    end
    return 1;
  endfunction

  logic                            result_valid;
  logic [BATCH-1:0][SORT_BITS-1:0] result_tuples;
  logic [COUNT_BITS-1:0]           result_count;
  logic                            result_last;

  if (BATCH == 16) begin : g_folded

    // run the first two compare stages
    logic [BATCH-1:0][SORT_BITS-1:0] first_mid;
    logic [BATCH-1:0][SORT_BITS-1:0] first_out;

    sort_stage #(
      .N        (BATCH),
      .BLOCK    (block_of(0)),
      .STRIDE   (stride_of(0)),
      .WIDTH    (SORT_BITS),
      .KEY_BITS (SORT_KEY_BITS)
    ) u_first_0 (
      .tuples_in  (tagged_tuples),
      .tuples_out (first_mid)
    );

    sort_stage #(
      .N        (BATCH),
      .BLOCK    (block_of(1)),
      .STRIDE   (stride_of(1)),
      .WIDTH    (SORT_BITS),
      .KEY_BITS (SORT_KEY_BITS)
    ) u_first_1 (
      .tuples_in  (first_mid),
      .tuples_out (first_out)
    );

    // The remaining eight compare stages run two per cycle over four steps
    // on one working register.
    logic                            busy;
    logic [1:0]                      step;
    logic                            final_step;
    logic [BATCH-1:0][SORT_BITS-1:0] work_tuples;
    logic [COUNT_BITS-1:0]           work_count;
    logic                            work_last;
    logic [BATCH-1:0][SORT_BITS-1:0] fold_mid;
    logic [BATCH-1:0][SORT_BITS-1:0] fold_out;

    assign final_step = busy & (step == 2'd3);

    sort_fold_stage #(
      .N        (BATCH),
      .WIDTH    (SORT_BITS),
      .KEY_BITS (SORT_KEY_BITS),
      .BLOCK_0  (block_of(2)),
      .STRIDE_0 (stride_of(2)),
      .BLOCK_1  (block_of(4)),
      .STRIDE_1 (stride_of(4)),
      .BLOCK_2  (block_of(6)),
      .STRIDE_2 (stride_of(6)),
      .BLOCK_3  (block_of(8)),
      .STRIDE_3 (stride_of(8))
    ) u_fold_0 (
      .step       (step),
      .tuples_in  (work_tuples),
      .tuples_out (fold_mid)
    );

    sort_fold_stage #(
      .N        (BATCH),
      .WIDTH    (SORT_BITS),
      .KEY_BITS (SORT_KEY_BITS),
      .BLOCK_0  (block_of(3)),
      .STRIDE_0 (stride_of(3)),
      .BLOCK_1  (block_of(5)),
      .STRIDE_1 (stride_of(5)),
      .BLOCK_2  (block_of(7)),
      .STRIDE_2 (stride_of(7)),
      .BLOCK_3  (block_of(9)),
      .STRIDE_3 (stride_of(9))
    ) u_fold_1 (
      .step       (step),
      .tuples_in  (fold_mid),
      .tuples_out (fold_out)
    );

    // step through the folded stages
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy <= 1'b0;
        step <= '0;
      end else if (tagged_valid) begin
        busy <= 1'b1;
        step <= '0;
      end else if (final_step) begin
        busy <= 1'b0;
      end else if (busy) begin
        step <= step + 2'd1;
      end
    end

    // hold the batch between steps
    logic work_clk;

    cg_cell u_work_cg (
      .clk     (clk),
      .en      (tagged_valid | (busy & !final_step)),
      .test_en (scan_en),
      .gclk    (work_clk)
    );

    always_ff @(posedge work_clk) begin
      work_tuples <= tagged_valid ? first_out : fold_out;
    end

    always_ff @(posedge clk) begin
      if (tagged_valid) begin
        work_count <= tagged_count;
        work_last <= tagged_last;
      end
    end

    // register the sorted batch
    logic result_clk;

    cg_cell u_result_cg (
      .clk     (clk),
      .en      (final_step),
      .test_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_tuples <= fold_out;
      result_count <= work_count;
      result_last <= work_last;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        result_valid <= 1'b0;
      end else begin
        result_valid <= final_step;
      end
    end

    // check the dispatch spacing of the batch former
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(tagged_valid & busy & !final_step));
      end
    end

  end else begin : g_unfolded

    localparam int PIPE_STAGES = (COMPARE_STAGES + 1) / 2;

    logic                            pipe_valid [PIPE_STAGES+1];
    logic [BATCH-1:0][SORT_BITS-1:0] pipe_tuples [PIPE_STAGES+1];
    logic [COUNT_BITS-1:0]           pipe_count [PIPE_STAGES+1];
    logic                            pipe_last [PIPE_STAGES+1];

    assign pipe_valid[0] = tagged_valid;
    assign pipe_tuples[0] = tagged_tuples;
    assign pipe_count[0] = tagged_count;
    assign pipe_last[0] = tagged_last;

    for (genvar p = 0; p < PIPE_STAGES; p++) begin : g_pipe
      logic [BATCH-1:0][SORT_BITS-1:0] mid;
      logic [BATCH-1:0][SORT_BITS-1:0] stage_out;
      logic                            stage_clk;

      // compare twice
      sort_stage #(
        .N        (BATCH),
        .BLOCK    (block_of(2 * p)),
        .STRIDE   (stride_of(2 * p)),
        .WIDTH    (SORT_BITS),
        .KEY_BITS (SORT_KEY_BITS)
      ) u_stage_a (
        .tuples_in  (pipe_tuples[p]),
        .tuples_out (mid)
      );

      if (2 * p + 1 < COMPARE_STAGES) begin : g_second
        sort_stage #(
          .N        (BATCH),
          .BLOCK    (block_of(2 * p + 1)),
          .STRIDE   (stride_of(2 * p + 1)),
          .WIDTH    (SORT_BITS),
          .KEY_BITS (SORT_KEY_BITS)
        ) u_stage_b (
          .tuples_in  (mid),
          .tuples_out (stage_out)
        );
      end else begin : g_single
        assign stage_out = mid;
      end

      // register the stage
      cg_cell u_stage_cg (
        .clk     (clk),
        .en      (pipe_valid[p]),
        .test_en (scan_en),
        .gclk    (stage_clk)
      );

      logic                            stage_valid;
      logic [BATCH-1:0][SORT_BITS-1:0] stage_tuples;
      logic [COUNT_BITS-1:0]           stage_count;
      logic                            stage_last;

      always_ff @(posedge stage_clk) begin
        stage_tuples <= stage_out;
        stage_count <= pipe_count[p];
        stage_last <= pipe_last[p];
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stage_valid <= 1'b0;
        end else begin
          stage_valid <= pipe_valid[p];
        end
      end

      assign pipe_valid[p+1] = stage_valid;
      assign pipe_tuples[p+1] = stage_tuples;
      assign pipe_count[p+1] = stage_count;
      assign pipe_last[p+1] = stage_last;
    end

    assign result_valid = pipe_valid[PIPE_STAGES];
    assign result_tuples = pipe_tuples[PIPE_STAGES];
    assign result_count = pipe_count[PIPE_STAGES];
    assign result_last = pipe_last[PIPE_STAGES];

  end

  // drive the sorted bus
  for (genvar j = 0; j < BATCH; j++) begin : g_sorted
    assign sorted_data[j*TUPLE_BITS +: TUPLE_BITS] = result_tuples[j][TUPLE_BITS-1:0];
    assign sorted_id[j*ID_BITS +: ID_BITS] = result_tuples[j][SORT_BITS-1 -: ID_BITS];
  end

  assign sorted_valid = result_valid;
  assign sorted_count = result_count;
  assign sorted_last = result_last;

endmodule
