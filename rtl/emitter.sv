// Line emitter

module emitter
  import spu_pkg::*;
#(
  parameter int REPORT_BITS = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  input  logic                              report_valid,
  input  logic [PARTITIONS*REPORT_BITS-1:0] report_lines,
  input  logic                              report_last,

  input  logic [PARTITIONS*3-1:0]           write_offset,
  input  logic [PARTITIONS*3-1:0]           read_line,
  output logic                              read_fire,
  output logic [PARTITIONS-1:0]             read_select,
  output logic                              read_full,
  output logic [RAM_ADDR_BITS-1:0]          read_addr,
  output logic                              pass_done,
  input  logic [LINE_BITS-1:0]              read_data,

  output logic                              out_valid,
  input  logic                              out_ready,
  output logic [LINE_BITS-1:0]              out_data,
  output logic [3:0]                        out_count,
  output logic [3:0]                        out_dest,
  output logic                              out_last
);

  localparam int READY_BITS = $clog2(LINES + 1);
  localparam int META_BITS = ID_BITS + 4 + 1;

  // Track ready and partial lines per partition. Flags for one and for more
  // than zero ready lines are kept in flops beside the counts, because the
  // pick starts from them.
  logic [READY_BITS-1:0] ready [PARTITIONS];
  logic [PARTITIONS-1:0] ready_some;
  logic [PARTITIONS-1:0] ready_one;
  logic [PARTITIONS-1:0] partial;
  logic                  ending;
  logic [PARTITIONS-1:0] upper;
  logic [PARTITIONS-1:0] single;
  logic [PARTITIONS-1:0] eligible;
  logic [PARTITIONS-1:0] pickable;

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      single[p] = (ready_one[p] & ~partial[p]) | (~ready_some[p] & partial[p]);
      eligible[p] = ready_some[p] | partial[p];
      pickable[p] = ready_some[p] | (partial[p] & ~(|ready_some));
    end
  end

  // Pick round robin, the lowest eligible partition above the last grant
  // first. Both priority chains run side by side, and the mask of partitions
  // above the grant is the chain of the winning side. Partial lines wait
  // until no full line is ready, so that a pass ends with its full lines
  // ahead of its partial ones.
  logic [PARTITIONS-1:0] request_upper;
  logic [PARTITIONS-1:0] below_upper;
  logic [PARTITIONS-1:0] below_all;
  logic [PARTITIONS-1:0] request_below;
  logic [PARTITIONS-1:0] grant;
  logic [ID_BITS-1:0]    grant_index;
  logic                  use_upper;

  assign request_upper = pickable & upper;
  assign use_upper = request_upper != '0;

  always_comb begin
    logic seen_upper;
    logic seen_all;
    seen_upper = 1'b0;
    seen_all = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      below_upper[p] = seen_upper;
      below_all[p] = seen_all;
      seen_upper = seen_upper | request_upper[p];
      seen_all = seen_all | pickable[p];
    end
  end

  assign request_below = use_upper ? below_upper : below_all;
  assign grant = use_upper ? (request_upper & ~below_upper) : (pickable & ~below_all);

  // encode the grant
  always_comb begin
    grant_index = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      grant_index = grant_index | ({ID_BITS{grant[p]}} & ID_BITS'(p));
    end
  end

  // count eligible partitions in groups of four
  logic [3:0] group_any;
  logic [3:0] group_many;
  logic       any_eligible;
  logic       many_eligible;
  logic       one_left;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] group;
      group = eligible[g*4 +: 4];
      group_any[g] = |group;
      group_many[g] = (group[0] & group[1]) | (group[0] & group[2]) | (group[0] & group[3]) | (group[1] & group[2]) | (group[1] & group[3]) | (group[2] & group[3]);
    end
  end

  assign any_eligible = |group_any;
  assign many_eligible = (|group_many) | (group_any[0] & group_any[1]) | (group_any[0] & group_any[2]) | (group_any[0] & group_any[3]) | (group_any[1] & group_any[2]) | (group_any[1] & group_any[3]) | (group_any[2] & group_any[3]);
  assign one_left = any_eligible & ~many_eligible & |single;

  // Fire a request only while the macro output, the read register or the skid
  // register is free, so that every read in flight has a place when the port
  // stalls.
  logic                     request_valid;
  logic                     request_fire;
  logic                     request_full;
  logic                     request_empty;
  logic                     request_last;
  logic [PARTITIONS-1:0]    request_select;
  logic [RAM_ADDR_BITS-1:0] request_addr;
  logic [META_BITS-1:0]     request_meta;
  logic                     macro_valid;
  logic                     data_valid;
  logic                     skid_valid;
  logic                     stage_room;

  assign stage_room = ~macro_valid | ~data_valid | ~skid_valid;
  assign request_fire = request_valid & stage_room;

  // Skip the cycle that reports the pass end, so that the last pick of the
  // pass sees the final counts and carries out_last.
  logic hold;
  logic pick_line;
  logic pick_empty;
  logic pick_full;

  assign hold = report_valid & report_last;
  assign pick_line = any_eligible & ~hold & (~request_valid | request_fire);
  assign pick_empty = ending & ~any_eligible & ~hold & (~request_valid | request_fire);
  assign pick_full = |(grant & ready_some);

  // Step the line past a full line of the same partition read in this cycle,
  // because its read pointer moves only at the read.
  logic [2:0] grant_line;
  logic [2:0] grant_offset;
  logic       line_step;

  always_comb begin
    grant_line = '0;
    grant_offset = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      grant_line = grant_line | ({3{grant[p]}} & read_line[p*3 +: 3]);
      grant_offset = grant_offset | ({3{grant[p]}} & write_offset[p*3 +: 3]);
    end
  end

  assign line_step = request_fire & request_full & |(request_select & grant);

  // count lines and mark the pass end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        ready[p] <= '0;
      end
      ready_some <= '0;
      ready_one <= '0;
      partial <= '0;
      ending <= 1'b0;
      upper <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [READY_BITS-1:0] added;
        added = ready[p] + READY_BITS'(report_lines[p*REPORT_BITS +: REPORT_BITS]);
        if (pick_line && grant[p] && ready_some[p]) begin
          ready[p] <= added - 1'b1;
          ready_some[p] <= added > READY_BITS'(1);
          ready_one[p] <= added == READY_BITS'(2);
        end else begin
          ready[p] <= added;
          ready_some[p] <= added != '0;
          ready_one[p] <= added == READY_BITS'(1);
        end
        if (report_last) begin
          partial[p] <= write_offset[p*3 +: 3] != '0;
        end else if (pick_line && grant[p] && !ready_some[p]) begin
          partial[p] <= 1'b0;
        end
      end
      if (report_last) begin
        ending <= 1'b1;
      end else if ((pick_line && one_left) || pick_empty) begin
        ending <= 1'b0;
      end
      if (pick_line) begin
        upper <= request_below;
      end
    end
  end

  // hold the pick until the macro read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pick_line | pick_empty | (request_valid & ~request_fire);
    end
  end

  always_ff @(posedge clk) begin
    if (pick_line || pick_empty) begin
      request_select <= pick_line ? grant : '0;
      request_full <= pick_line & pick_full;
      request_empty <= pick_empty;
      request_last <= pick_empty | (ending & one_left);
      request_addr <= {grant_index, grant_line + 3'(line_step)};
      if (pick_empty) begin
        request_meta <= {ID_BITS'(0), 4'd0, 1'b1};
      end else begin
        request_meta <= {grant_index, pick_full ? 4'd8 : {1'b0, grant_offset}, ending & one_left};
      end
    end
  end

  assign read_fire = request_fire & ~request_empty;
  assign read_select = request_select;
  assign read_full = request_full;
  assign read_addr = request_addr;
  assign pass_done = request_fire & request_last;

  // track the macro output, which holds while ren is low
  logic                 macro_move;
  logic [META_BITS-1:0] macro_meta;

  assign macro_move = macro_valid & (~data_valid | ~skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
    end else begin
      macro_valid <= request_fire | (macro_valid & ~macro_move);
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire) begin
      macro_meta <= request_meta;
    end
  end

  // register the read data first
  logic                 data_move;
  logic [LINE_BITS-1:0] data_line;
  logic [META_BITS-1:0] data_meta;
  logic                 data_clk;

  assign data_move = data_valid & ~skid_valid;

  cg_cell u_data_cg (
    .clk     (clk),
    .en      (macro_move),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_line <= read_data;
    data_meta <= macro_meta;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= macro_move | (data_valid & ~data_move);
    end
  end

  // hold the port register and its skid register
  logic                 pop;
  logic                 out_take_beat;
  logic                 out_take_skid;
  logic                 skid_take;
  logic [LINE_BITS-1:0] skid_line;
  logic [META_BITS-1:0] skid_meta;
  logic                 skid_clk;
  logic                 out_clk;

  assign pop = out_valid & out_ready;
  assign out_take_beat = data_move & (~out_valid | pop);
  assign out_take_skid = skid_valid & pop;
  assign skid_take = data_move & out_valid & ~pop;

  cg_cell u_skid_cg (
    .clk     (clk),
    .en      (skid_take),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  cg_cell u_out_cg (
    .clk     (clk),
    .en      (out_take_beat | out_take_skid),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_line <= data_line;
    skid_meta <= data_meta;
  end

  // Select per slot, so that slots beyond the count load zero.
  logic [3:0]       data_count;
  logic [3:0]       skid_count;
  logic [SLOTS-1:0] slot_from_data;
  logic [SLOTS-1:0] slot_from_skid;

  assign data_count = data_meta[4:1];
  assign skid_count = skid_meta[4:1];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_from_data[k] = out_take_beat & (4'(k) < data_count);
      slot_from_skid[k] = out_take_skid & (4'(k) < skid_count);
    end
  end

  always_ff @(posedge out_clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      out_data[k*TUPLE_BITS +: TUPLE_BITS] <= ({TUPLE_BITS{slot_from_data[k]}} & data_line[k*TUPLE_BITS +: TUPLE_BITS]) | ({TUPLE_BITS{slot_from_skid[k]}} & skid_line[k*TUPLE_BITS +: TUPLE_BITS]);
    end
  end

  // Reset the beat description too, so that no control port is unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      out_dest <= '0;
      out_count <= '0;
      out_last <= 1'b0;
    end else begin
      out_valid <= out_take_beat | out_take_skid | (out_valid & ~pop);
      skid_valid <= skid_take | (skid_valid & ~pop);
      if (out_take_skid) begin
        {out_dest, out_count, out_last} <= skid_meta;
      end else if (out_take_beat) begin
        {out_dest, out_count, out_last} <= data_meta;
      end
    end
  end

  // check the pass order and the ready flags
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(report_last && ending));
      for (int p = 0; p < PARTITIONS; p++) begin
        assert (ready_some[p] == (ready[p] != '0));
        assert (ready_one[p] == (ready[p] == READY_BITS'(1)));
      end
    end
  end

endmodule
