// Input stream slice for one lane pair

module input_slice (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // stream port
  input  logic                 s_tvalid,
  output logic                 s_tready,
  input  logic [511:0]         s_tdata,
  input  logic [63:0]          s_tkeep,
  input  logic                 s_tlast,

  // one-cycle pulse for every apply that came back unrefused
  input  logic                 apply_notice,

  // half beats, index 0 for lane 2i and 1 for lane 2i+1
  output logic [1:0]           lane_valid,
  input  logic [1:0]           lane_ready,
  output logic [1:0][255:0]    lane_data,
  output logic [1:0][2:0]      lane_count,
  output logic [1:0]           lane_last,
  output logic [1:0]           lane_apply,

  // sticky flag for STATUS
  output logic                 unpacked
);

  // Both lanes draw on two beat entries. Each lane takes its half on
  // its own in_ready, and an entry is free once both halves are gone.
  logic [1:0][511:0] entry_data;
  logic [1:0][63:0]  entry_keep;
  logic [1:0]        entry_last;
  logic [1:0]        entry_apply;
  logic [1:0]        entry_clk;
  logic              write_index;
  logic              written;
  logic              start_apply;

  assign written = s_tready & s_tvalid;

  // TVALID arrives late in the cycle, so the entry loads on the registered
  // TREADY alone and TVALID only decides whether the beat counts.
  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic         apply;

    cg_cell u_entry_cg (
      .clk     (clk),
      .en      (s_tready & (write_index == 1'(e))),
      .test_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data <= s_tdata;
      keep <= s_tkeep;
      last <= s_tlast;
      apply <= start_apply;
    end

    assign entry_data[e] = data;
    assign entry_keep[e] = keep;
    assign entry_last[e] = last;
    assign entry_apply[e] = apply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
    end else if (written) begin
      write_index <= !write_index;
    end
  end

  // The entry behind write_index holds the last beat written, so its TLAST
  // tells whether the next beat starts a pass. Reading it back keeps the late
  // TLAST input out of any logic.
  logic fresh;
  logic pass_start;
  logic apply_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (written) begin
      fresh <= 1'b0;
    end
  end

  assign pass_start = fresh | entry_last[!write_index];

  // mark the first beat of the next pass after a notice
  assign start_apply = pass_start & (apply_due | apply_notice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply_due <= 1'b0;
    end else if (written & pass_start) begin
      apply_due <= 1'b0;
    end else if (apply_notice) begin
      apply_due <= 1'b1;
    end
  end

  // decode whole tuples of each entry
  logic [1:0][7:0] tuple_full;
  logic [1:0][7:0] tuple_any;
  logic [1:0][7:0] prefix_full;

  for (genvar e = 0; e < 2; e++) begin : g_decode
    for (genvar t = 0; t < 8; t++) begin : g_tuple
      assign tuple_full[e][t] = &entry_keep[e][8*t +: 8];
      assign tuple_any[e][t] = |entry_keep[e][8*t +: 8];
      if (t == 0) begin : g_first
        assign prefix_full[e][t] = tuple_full[e][t];
      end else begin : g_next
        assign prefix_full[e][t] = prefix_full[e][t-1] & tuple_full[e][t];
      end
    end
  end

  // Each lane reads through a one-hot head pointer. Two independent select
  // flops let the data select map to AO cells rather than to muxes.
  logic [1:0][1:0] pending;
  logic [1:0][1:0] head;
  logic [1:0]      head_pending;
  logic [1:0]      pop;
  logic [1:0]      write_slot;
  logic [1:0]      carry;

  assign write_slot = {write_index, !write_index};

  for (genvar k = 0; k < 2; k++) begin : g_lane
    logic [3:0] head_full;
    logic [2:0] head_count;
    logic       head_last;
    logic       head_useful;
    logic       head_apply;

    // count whole tuples from the start of this half
    assign head_full = (prefix_full[0][4*k +: 4] & {4{head[k][0]}}) | (prefix_full[1][4*k +: 4] & {4{head[k][1]}});
    assign head_count = 3'(head_full[0]) + 3'(head_full[1]) + 3'(head_full[2]) + 3'(head_full[3]);
    assign head_last = |(entry_last & head[k]);
    assign head_apply = |(entry_apply & head[k]);

    // Empty half beats without TLAST are dropped here and never reach the lane.
    assign head_pending[k] = |(pending[k] & head[k]);
    assign head_useful = (head_count != 3'd0) | head_last;
    assign pop[k] = head_pending[k] & (lane_ready[k] | !head_useful);

    // drive the lane from the head entry
    assign lane_valid[k] = head_pending[k] & head_useful;
    assign lane_data[k] = (entry_data[0][256*k +: 256] & {256{head[k][0]}}) | (entry_data[1][256*k +: 256] & {256{head[k][1]}});
    assign lane_count[k] = head_count;
    assign lane_last[k] = head_last;
    assign lane_apply[k] = head_apply | carry[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[k] <= 2'b00;
        head[k] <= 2'b01;
      end else begin
        pending[k] <= (pending[k] & ~(head[k] & {2{pop[k]}})) | (write_slot & {2{written}});
        if (pop[k]) begin
          head[k] <= {head[k][0], head[k][1]};
        end
      end
    end

    // A dropped half beat passes its apply mark to the next half beat that
    // reaches the lane.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry[k] <= 1'b0;
      end else if (pop[k]) begin
        carry[k] <= lane_apply[k] & !head_useful;
      end
    end
  end

  // check that no entry is loaded while a lane still holds it
  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 2; k++) begin
        assert (!(s_tready & pending[k][write_index]))
          else $error("input_slice: entry %0d loaded while lane %0d still holds it", write_index, k);
      end
    end
  end

  // Raise TREADY only when the entry that the next beat would take is free
  // for both lanes, counting a beat that may arrive this cycle.
  logic [1:0] room;

  for (genvar k = 0; k < 2; k++) begin : g_room
    assign room[k] = (2'(pending[k][0]) + 2'(pending[k][1]) + 2'(s_tready) - 2'(pop[k])) <= 2'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= &room;
    end
  end

  // flag a beat that is not packed, one cycle after it is taken
  logic written_last;
  logic packed_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_last <= 1'b0;
    end else begin
      written_last <= written;
    end
  end

  assign packed_last = &(~tuple_any[!write_index] | prefix_full[!write_index]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpacked <= 1'b0;
    end else if (written_last & !packed_last) begin
      unpacked <= 1'b1;
    end
  end

endmodule
