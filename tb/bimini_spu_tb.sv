// Top testbench

`timescale 1ns/1ps

module bimini_spu_tb;

  // record operations, as written by tests/gen_cases.py
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_DATA = 8'h01;
  localparam logic [7:0] OP_APPLY = 8'h02;
  localparam logic [7:0] OP_SYNC_APPLY = 8'h03;
  localparam logic [7:0] OP_WAIT_OUT = 8'h04;
  localparam logic [7:0] OP_READY = 8'h05;
  localparam logic [7:0] OP_CORE_RESET = 8'h06;
  localparam logic [7:0] OP_RING_RESET = 8'h07;
  localparam logic [7:0] OP_RING_READ = 8'h08;
  localparam logic [7:0] OP_SYNC_RING = 8'h09;
  localparam logic [7:0] OP_IDLE = 8'h0A;
  localparam logic [7:0] OP_PHASE = 8'h0B;
  localparam logic [7:0] OP_GAPS = 8'h0D;
  localparam logic [7:0] OP_RING_WRITE = 8'h0E;
  localparam logic [7:0] OP_RING_SELFTEST = 8'h0F;
  localparam logic [7:0] OP_WAIT_LAST = 8'h10;
  localparam logic [7:0] OP_RESET_HOLD = 8'h11;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h12;
  localparam logic [7:0] OP_APPLY_RESET = 8'h13;
  localparam logic [7:0] OP_COVER = 8'h14;
  localparam logic [7:0] OP_APPLY_HELD = 8'h15;

  localparam logic [7:0] EXP_END = 8'h00;
  localparam logic [7:0] EXP_LINE = 8'h01;
  localparam logic [7:0] EXP_PASS = 8'h02;

  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  // events that a run can require a count of
  localparam int COVER_READY_FALL = 0;
  localparam int COVER_SAME_LANE = 1;

  localparam logic [7:0] BROADCAST = 8'hFF;
  localparam logic [7:0] APPLY_ONLY = 8'h01;
  localparam logic [7:0] APPLY_BOUNDED = 8'h02;

  // ring frame fields and node 0 registers
  localparam logic [2:0] RING_WRITE = 3'd0;
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [2:0] RING_APPLY = 3'd2;
  localparam logic [2:0] RING_REFUSED = 3'd7;
  localparam logic [3:0] HOP_TAKEN = 4'd15;
  localparam int RING_NODES = 9;
  localparam logic [31:0] READ_FILL = 32'hA5C3_5A3C;
  localparam logic [7:0] REG_IDENT = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_SCRATCH = 8'h02;
  localparam logic [31:0] IDENT = 32'h4253_5055;

  localparam int STIM_BITS = 640;
  localparam int EXP_BITS = 576;
  localparam int STIM_DEPTH = 2048;
  localparam int EXP_DEPTH = 4096;
  localparam int PRNG_WORDS = 64;
  localparam logic [31:0] PRNG_FORMAT = 32'h5052_4E47;
  localparam int MAX_CYCLES = 20000;
  localparam int FAIL_LIMIT = 20;

  // An apply has finished once a write to this unused address is no longer refused
  localparam logic [7:0] POLL_ADDRESS = 8'h3C;
  localparam int POLL_LIMIT = 64;

  // An apply that a core reset overlaps must still finish within this many ring cycles
  localparam int HANDSHAKE_LIMIT = 120;

  // A pass of the boundary run that starts this many cycles before an apply frame
  // is back on ring_out must keep the old field, and one that starts this many
  // cycles after it must use the new one. The margins cover the ring exit
  // register and the two-flop crossing of the returned-apply flag.
  localparam int BOUNDARY_EARLY = 20;
  localparam int BOUNDARY_LATE = 20;

  // Allow the two-flop reset synchronizers, the registered lane resets and the
  // registered ready outputs to act before judging the ports of a block in reset
  localparam int RESET_SETTLE_CYCLES = 8;
  localparam int RING_RESET_SETTLE = 4;

  // The workload window opens 500 cycles after the first tuple goes in, once the
  // line buffers and output FIFOs have reached their steady fill, and stays open
  // for 3000 cycles. The first pass is 3600 beats long, so no pass end falls
  // inside it, and the run fails if any stream has no beat to offer in it.
  localparam int WINDOW_START = 500;
  localparam int WINDOW_CYCLES = 3000;

  // A pair must send one line per cycle for this long after a long TREADY stall ends
  localparam int RECOVERY_CYCLES = 150;
  localparam int LONG_STALL = 400;

  // sustained rate of every lane on uniform keys
  localparam real MIN_TUPLES_PER_CYCLE = 3.0;

  typedef struct packed {
    logic [7:0] pass;
    logic [3:0] count;
    logic [511:0] data;
  } line_t;

  typedef struct packed {
    logic [7:0] op;
    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] c;
    logic [31:0] d;
  } ring_cmd_t;

  // Clocks

  real period_ns = 1.0;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_hold = 1'b0;

  // The ring checks can hold the core clock low, which keeps an apply from being acknowledged
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      if (!clk_hold || clk) clk = ~clk;
    end
  end

  // Start the ring clock on an odd phase, so that its edges never meet the core
  // clock's. A check can hold it low, which keeps an acknowledge from crossing back.
  logic ring_hold = 1'b0;

  initial begin
    #3.3;
    forever begin
      #5.0;
      if (!ring_hold || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // Design under test

  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Assert both resets just after time zero, before the first clock edge. A
  // reset that starts low at time zero gives the asynchronous reset flops no
  // edge, so they would clear only at the first clock edge.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  logic s_tvalid [4];
  logic s_tready [4];
  logic [511:0] s_tdata [4];
  logic [63:0] s_tkeep [4];
  logic s_tlast [4];
  logic m_tvalid [4];
  logic m_tready [4];
  logic [511:0] m_tdata [4];
  logic [63:0] m_tkeep [4];
  logic [3:0] m_tdest [4];
  logic m_tlast [4];
  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [19:0] scan_out;

  initial begin
    for (int stream = 0; stream < 4; stream++) begin
      s_tvalid[stream] = 1'b0;
      s_tdata[stream] = '0;
      s_tkeep[stream] = '0;
      s_tlast[stream] = 1'b0;
      m_tready[stream] = 1'b0;
    end
  end

  bimini_spu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tdest  (m_tdest[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tdest  (m_tdest[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tdest  (m_tdest[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tdest  (m_tdest[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (20'h0),
    .scan_out       (scan_out)
  );

  // Run state

  string test_name;
  string case_name;
  string fault_name = "";
  int lines_taken = 0;
  int seed = 1;
  logic trace = 1'b0;
  int cycle = 0;
  int ring_edges = 0;
  int errors = 0;
  logic finished = 1'b0;
  logic prng_mode = 1'b0;
  logic prng_started = 1'b0;
  int pointer = 0;
  int wait_left = -1;
  logic core_reset_active = 1'b0;

  logic [STIM_BITS-1:0] stim [STIM_DEPTH];
  logic [EXP_BITS-1:0] expect_mem [EXP_DEPTH];
  logic [31:0] prng_words [PRNG_WORDS];

  line_t expect_q [8][16][$];
  int segment = 0;
  int passes_expected [4];
  int out_pass [4];
  logic tail_both_q [4][$];
  int lines_checked = 0;
  int tuples_checked = 0;
  int passes_checked = 0;
  int beats_sent = 0;
  logic show_tails = 1'b0;
  int last_line_cycle [8];

  ring_cmd_t ring_cmd_q [$];
  logic ring_busy = 1'b0;
  logic [47:0] ring_expect_q [$];
  logic [47:0] ring_mask_q [$];
  logic [47:0] ring_last_frame = '0;
  int ring_sent_q [$];
  int ring_latency = -1;
  logic ring_first_byte = 1'b0;
  int frames_checked = 0;
  int applies_issued = 0;
  int applies_captured = 0;
  int apply_frames = 0;
  int apply_frame_cycle = 0;
  int apply_edge = 0;
  int cover_count [2];

  logic [31:0] random_state = 32'h1234_5678;

  // Boundary run state
  logic boundary_mode = 1'b0;
  logic boundary_built [4];
  int boundary_shift [2];
  logic [71:0] sent_q [8][$];
  int pass_start [4][$];
  logic pass_open [4];
  logic stream_open [4];
  logic stream_stopped [4];
  int beats_left [4];
  int return_cycle [$];
  int return_shift [$];
  logic apply_in_flight = 1'b0;
  int apply_in_flight_shift = 0;
  int field_index [4];
  int apply_index = 0;
  int apply_state = 0;
  int apply_wait = 0;
  logic apply_trigger = 1'b0;
  logic boundary_done = 1'b0;
  int window_passes = 0;
  int window_new = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic percent_roll(input int percent);
    random_state = xorshift(random_state);
    return (random_state % 100) < percent;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Expected lines

  task automatic load_segment(input int number);
    logic [EXP_BITS-1:0] record;
    line_t line;
    for (int lane = 0; lane < 8; lane++) begin
      for (int dest = 0; dest < 16; dest++) expect_q[lane][dest].delete();
    end
    for (int stream = 0; stream < 4; stream++) begin
      passes_expected[stream] = 0;
      out_pass[stream] = 0;
      tail_both_q[stream].delete();
    end
    if (prng_mode) return;
    for (int index = 0; index < EXP_DEPTH; index++) begin
      record = expect_mem[index];
      if (record[7:0] == EXP_END) break;
      if (int'(record[15:8]) == number) begin
        if (record[7:0] == EXP_LINE) begin
          line.pass = record[23:16];
          line.count = record[31:28];
          line.data = record[575:64];
          expect_q[record[34:32]][record[27:24]].push_back(line);
        end else if (record[7:0] == EXP_PASS && record[32] == 1'b0) begin
          passes_expected[record[34:33]]++;
        end
      end
    end
    $display("segment %0d: %0d %0d %0d %0d passes expected", number,
             passes_expected[0], passes_expected[1], passes_expected[2], passes_expected[3]);
  endtask

  // Name the first slot whose tuple differs
  function automatic string first_difference(input logic [511:0] got, input logic [511:0] expected,
                                             input logic [3:0] count);
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < int'(count) && got[64*slot +: 64] != expected[64*slot +: 64]) begin
        return $sformatf("slot %0d holds %016h, expected %016h", slot, got[64*slot +: 64], expected[64*slot +: 64]);
      end
    end
    return "the tuples agree";
  endfunction

  function automatic logic [511:0] slot_mask(input int count);
    logic [511:0] mask = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < count) mask[64*slot +: 64] = {64{1'b1}};
    end
    return mask;
  endfunction

  function automatic int lines_left(input int stream, input int pass);
    int left = 0;
    for (int lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
      for (int dest = 0; dest < 16; dest++) begin
        for (int index = 0; index < expect_q[lane][dest].size(); index++) begin
          if (expect_q[lane][dest][index].pass == 8'(pass)) left++;
        end
      end
    end
    return left;
  endfunction

  function automatic int lines_pending();
    int left = 0;
    for (int lane = 0; lane < 8; lane++) begin
      for (int dest = 0; dest < 16; dest++) left += expect_q[lane][dest].size();
    end
    return left;
  endfunction

  task automatic check_beat(input int stream, input logic [63:0] tkeep, input logic [3:0] tdest,
                            input logic [511:0] tdata, input logic tlast);
    int count = 0;
    int lane;
    line_t expected;
    logic [511:0] mask;

    if (trace) $display("beat: stream %0d pass %0d dest %0d tkeep %016h last %0b row %08h",
                        stream, out_pass[stream], tdest, tkeep, tlast, tdata[31:0]);

    // TKEEP must be whole tuples from slot 0
    while (count < 8 && tkeep[8*count +: 8] == 8'hFF) count++;
    if (tkeep != (count == 8 ? {64{1'b1}} : (64'h1 << (8 * count)) - 64'h1)) begin
      fail($sformatf("stream %0d: TKEEP %016h not packed", stream, tkeep));
    end

    if (count == 0) begin
      if (!tlast) fail($sformatf("stream %0d: beat with TKEEP clear and no TLAST", stream));
      if (tdata != '0 || tdest != 4'd0) fail($sformatf("stream %0d: empty TLAST beat with TDATA or TDEST not zero", stream));
    end else begin
      lane = int'(tdata[31:29]);
      mask = slot_mask(count);
      if (boundary_mode && !boundary_built[stream]) boundary_build(stream, boundary_field(tdest, tdata[63:0]), 1'b1);
      if (lane / 2 != stream) begin
        fail($sformatf("stream %0d: line with row %08h, which no lane of the pair was sent", stream, tdata[31:0]));
      end else if (expect_q[lane][tdest].size() == 0) begin
        fail($sformatf("stream %0d: unexpected line: lane %0d dest %0d count %0d row %08h",
                       stream, lane, tdest, count, tdata[31:0]));
      end else begin
        expected = expect_q[lane][tdest].pop_front();
        if (expected.pass != 8'(out_pass[stream])) begin
          fail($sformatf("stream %0d: line of pass %0d (lane %0d dest %0d row %08h) sent before TLAST of pass %0d",
                         stream, expected.pass, lane, tdest, expected.data[31:0], out_pass[stream]));
        end
        if (int'(expected.count) != count || (tdata & mask) != (expected.data & mask)) begin
          fail($sformatf("stream %0d pass %0d lane %0d dest %0d: got count %0d, expected %0d; %s",
                         stream, out_pass[stream], lane, tdest, count, expected.count,
                         first_difference(tdata, expected.data, 4'(count))));
        end
      end
      lines_checked++;
      tuples_checked += count;
      last_line_cycle[lane] = cycle;
    end

    if (tlast) begin
      // A pass with no line shows no field
      if (boundary_mode && !boundary_built[stream]) boundary_build(stream, boundary_shift[0], 1'b0);
      boundary_built[stream] = 1'b0;

      // When the last beat held tuples for both lanes, each lane still has a line to send at the pass end
      if (tail_both_q[stream].size() == 0) begin
        fail($sformatf("stream %0d: TLAST of pass %0d before its last beat went in", stream, out_pass[stream]));
      end else if (tail_both_q[stream].pop_front() && count == 0) begin
        fail($sformatf("stream %0d: TLAST of pass %0d on an empty beat, but its last beat held tuples for both lanes",
                       stream, out_pass[stream]));
      end
      if (show_tails && stream < 2) begin
        $display("stream %0d pass %0d: last lines of lanes %0d and %0d at cycles %0d and %0d, TLAST at %0d",
                 stream, out_pass[stream], 2 * stream, 2 * stream + 1,
                 last_line_cycle[2 * stream], last_line_cycle[2 * stream + 1], cycle);
      end
      if (lines_left(stream, out_pass[stream]) != 0) begin
        fail($sformatf("stream %0d: TLAST of pass %0d with %0d of its lines still to come",
                       stream, out_pass[stream], lines_left(stream, out_pass[stream])));
      end
      out_pass[stream]++;
      passes_checked++;
      if (out_pass[stream] > passes_expected[stream]) begin
        fail($sformatf("stream %0d: TLAST number %0d, only %0d passes sent", stream, out_pass[stream], passes_expected[stream]));
      end
    end
  endtask

  // Lines formed from PRNG beats, and their digest

  line_t build_line [8][16];
  int in_pass [4];
  int lines_formed [8];
  int tuples_formed [8];
  int passes_formed [8];
  logic [31:0] digest [8];
  int lane_shift [8];

  function automatic logic [31:0] fnv_byte(input logic [31:0] value, input logic [7:0] data);
    return (value ^ {24'h0, data}) * 32'h0100_0193;
  endfunction

  function automatic logic [31:0] fnv_line(input int lane, input int pass, input int dest, input line_t line);
    logic [31:0] value = 32'h811C_9DC5;
    value = fnv_byte(value, 8'(lane));
    value = fnv_byte(value, 8'(pass));
    value = fnv_byte(value, 8'(dest));
    value = fnv_byte(value, 8'(line.count));
    for (int slot = 0; slot < int'(line.count); slot++) begin
      for (int index = 0; index < 8; index++) value = fnv_byte(value, line.data[64*slot + 8*index +: 8]);
    end
    return value;
  endfunction

  task automatic form_line(input int lane, input int dest);
    line_t line = build_line[lane][dest];
    line.pass = 8'(in_pass[lane / 2]);
    expect_q[lane][dest].push_back(line);
    digest[lane] += fnv_line(lane, in_pass[lane / 2], dest, line);
    lines_formed[lane]++;
    build_line[lane][dest] = '0;
  endtask

  task automatic form_beat(input int stream, input logic [511:0] tdata, input logic [63:0] tkeep, input logic tlast);
    int count = 0;
    int lane;
    int dest;
    logic [63:0] tuple;
    while (count < 8 && tkeep[8*count +: 8] == 8'hFF) count++;
    for (int slot = 0; slot < count; slot++) begin
      lane = 2 * stream + slot / 4;
      tuple = tdata[64*slot +: 64];
      dest = int'((tuple[63:32] >> lane_shift[lane]) & 32'hF);
      build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
      build_line[lane][dest].count++;
      tuples_formed[lane]++;
      if (build_line[lane][dest].count == 4'd8) form_line(lane, dest);
    end
    if (tlast) begin
      for (lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
        for (dest = 0; dest < 16; dest++) begin
          if (build_line[lane][dest].count != 4'd0) form_line(lane, dest);
        end
        passes_formed[lane]++;
      end
      in_pass[stream]++;
      passes_expected[stream]++;
    end
  endtask

  // Output monitors

  int ready_mode [4];
  int ready_percent [4];
  int ready_timer [4];
  logic [31:0] ready_pattern [4];
  int pattern_bit [4];
  logic line_taken [4];
  logic [2:0] line_lane [4];
  int low_run [4];
  int recovery_left [4];
  logic stalled [4];
  logic [580:0] held_beat [4];
  int reset_cycles = 0;
  logic check_recovery = 1'b0;
  int recoveries = 0;

  task automatic monitor_outputs();
    for (int stream = 0; stream < 4; stream++) begin
      if (ready_timer[stream] > 0) begin
        ready_timer[stream]--;
        if (ready_timer[stream] == 0) ready_mode[stream] = READY_HIGH;
      end
      case (ready_mode[stream])
        READY_LOW: m_tready[stream] = 1'b0;
        READY_HIGH: m_tready[stream] = 1'b1;
        READY_PATTERN: begin
          m_tready[stream] = ready_pattern[stream][pattern_bit[stream]];
          pattern_bit[stream] = (pattern_bit[stream] + 1) % 32;
        end
        default: m_tready[stream] = percent_roll(ready_percent[stream]);
      endcase

      // After a long stall the pair must send a line in every cycle
      if (check_recovery) begin
        if (recovery_left[stream] > 0) begin
          if (!m_tvalid[stream]) begin
            fail($sformatf("stream %0d: no line %0d cycles after TREADY rose from a long stall",
                           stream, RECOVERY_CYCLES - recovery_left[stream]));
            recovery_left[stream] = 0;
          end else begin
            recovery_left[stream]--;
            if (recovery_left[stream] == 0) recoveries++;
          end
        end
        if (!m_tready[stream]) begin
          low_run[stream]++;
        end else begin
          if (low_run[stream] >= LONG_STALL) begin
            recovery_left[stream] = RECOVERY_CYCLES;
            $display("stream %0d: TREADY released after %0d cycles, at cycle %0d", stream, low_run[stream], cycle);
          end
          low_run[stream] = 0;
        end
      end
    end

    if (!rst_n) begin
      reset_cycles++;
      for (int stream = 0; stream < 4; stream++) begin
        if (reset_cycles >= RESET_SETTLE_CYCLES && m_tvalid[stream]) fail($sformatf("m%0d_axis_tvalid high during core reset", stream));
        if (reset_cycles >= RESET_SETTLE_CYCLES && s_tready[stream]) fail($sformatf("s%0d_axis_tready high during core reset", stream));
        stalled[stream] = 1'b0;
        line_taken[stream] = 1'b0;
      end
      return;
    end
    reset_cycles = 0;

    for (int stream = 0; stream < 4; stream++) begin
      if (stalled[stream]) begin
        if (!m_tvalid[stream]) fail($sformatf("m%0d_axis_tvalid fell before the beat was taken", stream));
        else if ({m_tdata[stream], m_tkeep[stream], m_tdest[stream], m_tlast[stream]} != held_beat[stream]) begin
          fail($sformatf("m%0d_axis beat changed while TREADY was low", stream));
        end
      end
      if (m_tvalid[stream] && m_tready[stream]) begin
        // Show that a line lost or taken twice is seen
        lines_taken++;
        if (fault_name != "lost_line" || lines_taken != 100) begin
          check_beat(stream, m_tkeep[stream], m_tdest[stream], m_tdata[stream], m_tlast[stream]);
        end
        if (fault_name == "duplicate_line" && lines_taken == 100) begin
          check_beat(stream, m_tkeep[stream], m_tdest[stream], m_tdata[stream], m_tlast[stream]);
        end
      end

      // Count lines of one lane taken in consecutive cycles
      if (m_tvalid[stream] && m_tready[stream] && m_tkeep[stream][7:0] == 8'hFF) begin
        if (line_taken[stream] && line_lane[stream] == m_tdata[stream][31:29]) cover_count[COVER_SAME_LANE]++;
        line_taken[stream] = 1'b1;
        line_lane[stream] = m_tdata[stream][31:29];
      end else begin
        line_taken[stream] = 1'b0;
      end
      stalled[stream] = m_tvalid[stream] && !m_tready[stream];
      held_beat[stream] = {m_tdata[stream], m_tkeep[stream], m_tdest[stream], m_tlast[stream]};
    end
  endtask

  // Input drivers

  int stream_q [4][$];
  logic holding [4];
  logic taken [4];
  int gap_left [4];
  int gap_percent = 0;
  logic [31:0] prng_state [4];
  int prng_pass [4];
  int prng_beat [4];
  int serial [8];

  // Window figures
  int first_cycle = -1;
  int window_tuples [8];
  int window_starved = 0;

  task automatic prng_next(input int stream);
    logic [63:0] tuple;
    int lane;
    int beats;

    // The empty pass first, so that the applied shifts hold from the first tuple on
    if (prng_pass[stream] == 0) begin
      s_tkeep[stream] = '0;
      s_tdata[stream] = '0;
      s_tlast[stream] = 1'b1;
      s_tvalid[stream] = 1'b1;
      holding[stream] = 1'b1;
      prng_pass[stream] = 1;
      return;
    end
    if (prng_pass[stream] > int'(prng_words[2])) return;
    beats = int'(prng_words[3 + prng_pass[stream]]);
    if (beats == 0) begin
      s_tkeep[stream] = '0;
      s_tdata[stream] = '0;
      s_tlast[stream] = 1'b1;
    end else begin
      for (int slot = 0; slot < 8; slot++) begin
        prng_state[stream] = xorshift(prng_state[stream]);
        lane = 2 * stream + slot / 4;
        tuple = {prng_state[stream], 3'(lane), 29'(serial[lane])};
        serial[lane]++;
        s_tdata[stream][64*slot +: 64] = tuple;
      end
      s_tkeep[stream] = {64{1'b1}};
      s_tlast[stream] = prng_beat[stream] == beats - 1;
      prng_beat[stream]++;
    end
    if (s_tlast[stream]) begin
      prng_pass[stream]++;
      prng_beat[stream] = 0;
    end
    s_tvalid[stream] = 1'b1;
    holding[stream] = 1'b1;
  endtask

  task automatic drive_inputs();
    logic [STIM_BITS-1:0] record;
    for (int stream = 0; stream < 4; stream++) begin
      // The beat on the port went in at the last edge
      if (taken[stream]) begin
        if (prng_mode && !boundary_mode) begin
          form_beat(stream, s_tdata[stream], s_tkeep[stream], s_tlast[stream]);
          if (first_cycle < 0 && s_tkeep[stream] != '0) begin
            first_cycle = cycle;
            $display("first tuple at cycle %0d", cycle);
          end
          if (first_cycle >= 0 && cycle >= first_cycle + WINDOW_START && cycle < first_cycle + WINDOW_START + WINDOW_CYCLES
              && s_tkeep[stream] == {64{1'b1}}) begin
            window_tuples[2 * stream] += 4;
            window_tuples[2 * stream + 1] += 4;
          end
        end
        if (boundary_mode) boundary_taken(stream);
        if (s_tlast[stream]) tail_both_q[stream].push_back(s_tkeep[stream][39:0] == {40{1'b1}});
        if (!s_tready[stream]) cover_count[COVER_READY_FALL]++;
        beats_sent++;
        holding[stream] = 1'b0;
        s_tvalid[stream] = 1'b0;
        taken[stream] = 1'b0;
      end

      if (!holding[stream] && rst_n) begin
        if (boundary_mode) begin
          boundary_next(stream);
        end else if (prng_mode) begin
          if (prng_started) prng_next(stream);
        end else if (stream_q[stream].size() != 0) begin
          record = stim[stream_q[stream][0]];
          if (gap_left[stream] < 0) begin
            gap_left[stream] = int'(record[31:24]);
            while (gap_percent > 0 && percent_roll(gap_percent)) gap_left[stream]++;
          end
          if (gap_left[stream] > 0) begin
            gap_left[stream]--;
          end else begin
            gap_left[stream] = -1;
            void'(stream_q[stream].pop_front());
            s_tvalid[stream] = 1'b1;
            s_tlast[stream] = record[16];
            s_tkeep[stream] = record[127:64];
            s_tdata[stream] = record[639:128];
            holding[stream] = 1'b1;
          end
        end
      end

      // Every stream must offer a beat in every cycle of the workload window
      if (prng_mode && first_cycle >= 0 && cycle >= first_cycle + WINDOW_START
          && cycle < first_cycle + WINDOW_START + WINDOW_CYCLES && !holding[stream]) begin
        window_starved++;
      end

      taken[stream] = holding[stream] && s_tvalid[stream] && s_tready[stream] && rst_n;
    end
  endtask

  // Record dispatcher

  function automatic logic ring_idle();
    return ring_cmd_q.size() == 0 && !ring_busy && ring_expect_q.size() == 0;
  endfunction

  function automatic logic inputs_idle();
    for (int stream = 0; stream < 4; stream++) begin
      if (stream_q[stream].size() != 0 || holding[stream]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic queue_ring(input logic [7:0] op, input logic [63:0] record);
    ring_cmd_t command;
    command.op = op;
    command.a = record[15:8];
    command.b = record[23:16];
    command.c = record[31:24];
    command.d = record[63:32];
    ring_cmd_q.push_back(command);
  endtask

  int apply_reset_state = 0;
  int apply_reset_frames = 0;
  int held_stage = 0;

  task automatic dispatch();
    logic blocked = 1'b0;
    logic [STIM_BITS-1:0] record;
    while (!blocked && !finished) begin
      record = stim[pointer];

      // Every record but a beat waits for the beats before it to go in
      if (record[7:0] != OP_DATA && !inputs_idle() && !core_reset_active && apply_reset_state == 0) begin
        blocked = 1'b1;
      end else begin
        case (record[7:0])
          OP_DATA: begin
            stream_q[record[9:8]].push_back(pointer);
            pointer++;
          end
          OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST: begin
            if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST) applies_issued++;
            queue_ring(record[7:0], record[63:0]);
            pointer++;
          end
          OP_SYNC_APPLY: begin
            if (applies_captured >= applies_issued) pointer++;
            else blocked = 1'b1;
          end
          OP_SYNC_RING: begin
            if (ring_idle()) pointer++;
            else blocked = 1'b1;
          end
          OP_WAIT_OUT: begin
            if (lines_left(int'(record[23:16]), int'(record[15:8])) == 0) pointer++;
            else blocked = 1'b1;
          end
          OP_WAIT_LAST: begin
            if (out_pass[record[17:16]] > int'(record[15:8])) pointer++;
            else blocked = 1'b1;
          end
          OP_IDLE: begin
            if (wait_left < 0) wait_left = int'(record[63:32]);
            if (wait_left == 0) begin
              wait_left = -1;
              pointer++;
            end else begin
              wait_left--;
              blocked = 1'b1;
            end
          end
          OP_READY: begin
            for (int stream = 0; stream < 4; stream++) begin
              if (record[24 + stream]) begin
                ready_mode[stream] = int'(record[15:8]);
                ready_percent[stream] = int'(record[23:16]);
                ready_timer[stream] = int'(record[63:32]);
                if (ready_mode[stream] == READY_PATTERN) begin
                  ready_pattern[stream] = record[63:32];
                  pattern_bit[stream] = 0;
                  ready_timer[stream] = 0;
                end
              end
            end
            pointer++;
          end
          OP_RESET_HOLD: begin
            core_reset_active = 1'b1;
            #(period_ns / 5.0);
            rst_n = 1'b0;
            for (int stream = 0; stream < 4; stream++) s_tvalid[stream] = 1'b0;
            $display("core reset held from cycle %0d", cycle);
            pointer++;
          end
          OP_RESET_RELEASE: begin
            core_reset_active = 1'b0;
            rst_n = 1'b1;
            for (int stream = 0; stream < 4; stream++) begin
              if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in the first cycle after rst_n rose", stream));
            end
            $display("core reset released at cycle %0d", cycle);
            segment++;
            load_segment(segment);
            pointer++;
          end
          OP_APPLY_RESET: begin
            // Send the apply, then reset the core a set number of cycles after its header went in
            if (apply_reset_state == 0) begin
              applies_issued++;
              apply_reset_frames = apply_frames;
              queue_ring(OP_APPLY, record[63:0]);
              apply_reset_state = 1;
              blocked = 1'b1;
            end else if (apply_reset_state == 1) begin
              if (apply_frames > apply_reset_frames && cycle >= apply_frame_cycle + int'(record[31:24])) begin
                core_reset_active = 1'b1;
                #(period_ns / 5.0);
                rst_n = 1'b0;
                for (int stream = 0; stream < 4; stream++) s_tvalid[stream] = 1'b0;
                wait_left = int'(record[63:32]);
                $display("core reset %0d cycles after the apply header went in, for %0d cycles",
                         cycle - apply_frame_cycle, wait_left);
                apply_reset_state = 2;
              end
              blocked = 1'b1;
            end else if (wait_left > 1) begin
              wait_left--;
              blocked = 1'b1;
            end else begin
              wait_left = -1;
              apply_reset_state = 0;
              core_reset_active = 1'b0;
              rst_n = 1'b1;
              for (int stream = 0; stream < 4; stream++) begin
                if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in the first cycle after rst_n rose", stream));
              end
              segment++;
              load_segment(segment);
              pointer++;
            end
          end
          OP_APPLY_HELD: begin
            // The ring side stops the core clock, sends the apply and holds the
            // ring clock once the frame is back, so every request stays high
            // while the core reset ends
            if (apply_reset_state == 0) begin
              applies_issued++;
              held_stage = 0;
              queue_ring(OP_APPLY_HELD, record[63:0]);
              apply_reset_state = 1;
              blocked = 1'b1;
            end else if (apply_reset_state == 1) begin
              if (held_stage == 1) begin
                wait_left = int'(record[31:24]);
                apply_reset_state = 2;
              end
              blocked = 1'b1;
            end else if (apply_reset_state == 2) begin
              if (wait_left > 0) begin
                wait_left--;
              end else begin
                core_reset_active = 1'b0;
                rst_n = 1'b1;
                $display("core reset released at cycle %0d with the requests held high", cycle);
                segment++;
                load_segment(segment);
                wait_left = int'(record[63:32]);
                apply_reset_state = 3;
              end
              blocked = 1'b1;
            end else if (wait_left > 0) begin
              wait_left--;
              blocked = 1'b1;
            end else begin
              wait_left = -1;
              held_stage = 2;
              apply_reset_state = 0;
              pointer++;
            end
          end
          OP_COVER: begin
            if (record[16]) begin
              if (cover_count[record[9:8]] < int'(record[63:32])) begin
                fail($sformatf("event %0d seen %0d times, the run needs %0d", record[9:8],
                               cover_count[record[9:8]], record[63:32]));
              end else begin
                $display("event %0d seen %0d times", record[9:8], cover_count[record[9:8]]);
              end
            end else begin
              cover_count[record[9:8]] = 0;
            end
            pointer++;
          end
          OP_GAPS: begin
            gap_percent = int'(record[15:8]);
            pointer++;
          end
          OP_PHASE: begin
            $display("phase %0d at cycle %0d", record[15:8], cycle);
            pointer++;
          end
          OP_CORE_RESET: begin
            if (!core_reset_active) begin
              // Assert the asynchronous reset away from the clock edge
              core_reset_active = 1'b1;
              #(period_ns / 5.0);
              rst_n = 1'b0;
              for (int stream = 0; stream < 4; stream++) s_tvalid[stream] = 1'b0;
              wait_left = int'(record[63:32]);
              $display("core reset at cycle %0d for %0d cycles", cycle, wait_left);
              blocked = 1'b1;
            end else if (wait_left > 1) begin
              wait_left--;
              blocked = 1'b1;
            end else begin
              // Release, and offer the next beats in the same cycle
              wait_left = -1;
              core_reset_active = 1'b0;
              rst_n = 1'b1;
              for (int stream = 0; stream < 4; stream++) begin
                if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in the first cycle after rst_n rose", stream));
              end
              segment++;
              load_segment(segment);
              pointer++;
            end
          end
          OP_END: begin
            finished = lines_pending() == 0 && ring_idle() && inputs_idle() && passes_done();
            blocked = !finished;
          end
          default: begin
            fail($sformatf("unknown record %02h at %0d", record[7:0], pointer));
            finished = 1'b1;
          end
        endcase
      end
    end
  endtask

  function automatic logic passes_done();
    for (int stream = 0; stream < 4; stream++) begin
      if (out_pass[stream] < passes_expected[stream]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Drive and sample on the falling clock edge, so that a transfer at the next
  // rising edge is decided by the port values of this moment
  task automatic step();
    monitor_outputs();
    if (!prng_mode) dispatch();
    drive_inputs();
  endtask

  // Configuration ring

  function automatic logic [47:0] frame(input logic bcast, input logic [3:0] hop, input logic [2:0] op,
                                        input logic [7:0] address, input logic [31:0] data);
    return {data, address, bcast, hop, op};
  endfunction

  // HOP as it leaves the ring: taken by a node, or lowered once per node it passed
  function automatic logic [3:0] hop_after(input logic bcast, input logic [3:0] hop);
    if (bcast || hop == HOP_TAKEN) return hop;
    if (int'(hop) < RING_NODES) return HOP_TAKEN;
    return hop - 4'(RING_NODES);
  endfunction

  task automatic ring_send(input logic [47:0] sent, input logic [47:0] expected, input int idle,
                         input logic [47:0] mask = {48{1'b1}});
    for (int index = 0; index < 6; index++) begin
      if (index > 0) repeat (idle) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*index +: 8];

      // The first byte after a ring reset must be held off
      if (ring_first_byte) begin
        if (ring_in_ready) fail("ring_in_ready high in the first cycle after ring_rst_n rose");
        ring_first_byte = 1'b0;
      end
      while (!ring_in_ready) @(negedge ring_clk);
      if (index == 0) begin
        ring_expect_q.push_back(expected);
        ring_mask_q.push_back(mask);
        ring_sent_q.push_back(ring_edges);
      end
      @(negedge ring_clk);

      // Note when the header of an apply went in, since the requests rise on it
      if (index == 0 && sent[2:0] == RING_APPLY) begin
        apply_frame_cycle = cycle;
        apply_edge = ring_edges;
        apply_frames++;
      end
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endtask

  task automatic ring_drain();
    while (ring_expect_q.size() != 0) @(negedge ring_clk);
  endtask

  task automatic ring_write(input logic bcast, input logic [3:0] hop, input logic [7:0] address,
                            input logic [31:0] value);
    ring_send(frame(bcast, hop, RING_WRITE, address, value),
              frame(bcast, hop_after(bcast, hop), RING_WRITE, address, value), 0);
  endtask

  task automatic ring_read(input logic bcast, input logic [3:0] hop, input logic [7:0] address,
                           input logic [31:0] value);
    ring_send(frame(bcast, hop, RING_READ, address, READ_FILL),
              frame(bcast, hop_after(bcast, hop), RING_READ, address, value), 0);
  endtask

  task automatic ring_apply(input logic bcast, input logic [3:0] hop);
    ring_send(frame(bcast, hop, RING_APPLY, 8'h00, 32'h0),
              frame(bcast, hop_after(bcast, hop), RING_APPLY, 8'h00, 32'h0), 0);
  endtask

  task automatic ring_refused(input logic bcast, input logic [3:0] hop, input logic [2:0] op,
                              input logic [31:0] value);
    ring_send(frame(bcast, hop, op, 8'h00, value),
              frame(bcast, hop_after(bcast, hop), RING_REFUSED, 8'h00, value), 0);
  endtask

  // Poll with writes to an unused address, which change nothing, until the node takes one
  task automatic ring_wait_apply(input logic bcast, input logic [3:0] hop, input logic count);
    logic refused;
    int polls = 0;
    ring_drain();
    do begin
      ring_send(frame(bcast, hop, RING_WRITE, POLL_ADDRESS, 32'h0),
                frame(bcast, hop_after(bcast, hop), RING_WRITE, POLL_ADDRESS, 32'h0), 0, ~48'h7);
      ring_drain();
      refused = ring_last_frame[2:0] == RING_REFUSED;
      if (!refused && ring_last_frame[2:0] != RING_WRITE) fail($sformatf("poll frame came back as %012h", ring_last_frame));
      polls++;
      if (refused) repeat (4) @(negedge ring_clk);
    end while (refused && polls < POLL_LIMIT);
    if (refused) fail($sformatf("apply still in progress after %0d polls", polls));
    if (count) applies_captured++;
  endtask

  // Node 0 registers, lane SHIFT through the top, hop rules and refusal
  task automatic ring_selftest(input logic [31:0] every_lane, input logic [31:0] lane5);
    $display("ring frame checks at ring cycle %0d", ring_edges);

    // Node 0
    ring_read(1'b0, 4'd0, REG_IDENT, IDENT);
    ring_read(1'b0, 4'd0, REG_STATUS, 32'h0);
    ring_read(1'b0, 4'd0, REG_SCRATCH, 32'h0);
    ring_write(1'b0, 4'd0, REG_SCRATCH, 32'hCAFE_F00D);
    ring_read(1'b0, 4'd0, REG_SCRATCH, 32'hCAFE_F00D);
    ring_write(1'b0, 4'd0, REG_IDENT, 32'h0);
    ring_write(1'b0, 4'd0, REG_STATUS, 32'hFFFF_FFFF);
    ring_read(1'b0, 4'd0, REG_IDENT, IDENT);
    ring_read(1'b0, 4'd0, REG_STATUS, 32'h0);
    ring_read(1'b0, 4'd0, 8'h10, 32'h0);

    // SHIFT of every lane
    for (int lane = 0; lane < 8; lane++) ring_write(1'b0, 4'(lane + 1), 8'h00, 32'(lane + 1));
    for (int lane = 0; lane < 8; lane++) ring_read(1'b0, 4'(lane + 1), 8'h00, 32'(lane + 1));
    ring_read(1'b0, 4'd1, 8'h21, 32'h0);

    // Frames for no node come back with HOP lowered past every node
    ring_read(1'b0, 4'd9, 8'h00, READ_FILL);
    ring_read(1'b0, 4'd12, 8'h00, READ_FILL);

    // Broadcast frames reach every lane and keep their HOP
    ring_write(1'b1, HOP_TAKEN, 8'h00, every_lane);
    for (int lane = 0; lane < 8; lane++) ring_read(1'b0, 4'(lane + 1), 8'h00, every_lane);
    ring_read(1'b1, HOP_TAKEN, 8'h00, every_lane);
    ring_read(1'b0, 4'd0, REG_SCRATCH, 32'hCAFE_F00D);
    ring_apply(1'b1, HOP_TAKEN);
    ring_wait_apply(1'b1, HOP_TAKEN, 1'b0);

    // Hold the core clock, so that the apply cannot be acknowledged while the refused frames pass
    ring_write(1'b0, 4'd6, 8'h00, lane5);
    ring_drain();
    clk_hold = 1'b1;
    ring_apply(1'b0, 4'd6);
    ring_refused(1'b0, 4'd6, RING_WRITE, 32'h1F);
    ring_refused(1'b0, 4'd6, RING_APPLY, 32'h0);
    ring_write(1'b0, 4'd5, 8'h00, 32'h1E);
    ring_read(1'b0, 4'd6, 8'h00, lane5);
    ring_read(1'b0, 4'd5, 8'h00, 32'h1E);
    ring_drain();
    clk_hold = 1'b0;
    ring_wait_apply(1'b0, 4'd6, 1'b1);
    ring_write(1'b0, 4'd5, 8'h00, every_lane);
    ring_read(1'b0, 4'd6, 8'h00, lane5);
    ring_drain();
  endtask

  task automatic ring_execute(input ring_cmd_t command);
    logic bcast;
    logic [3:0] hop;
    bcast = command.a == BROADCAST;
    hop = bcast ? HOP_TAKEN : command.a[3:0] + 4'd1;
    case (command.op)
      OP_APPLY: begin
        if ((command.b & APPLY_ONLY) == 8'h00) ring_write(bcast, hop, 8'h00, command.d);
        if (boundary_mode) begin
          apply_in_flight = 1'b1;
          apply_in_flight_shift = int'(command.d);
        end
        ring_apply(bcast, hop);
        ring_wait_apply(bcast, hop, 1'b1);
        if ((command.b & APPLY_BOUNDED) != 8'h00) begin
          if (ring_edges - apply_edge > HANDSHAKE_LIMIT) begin
            fail($sformatf("apply took %0d ring cycles to finish, more than %0d", ring_edges - apply_edge, HANDSHAKE_LIMIT));
          end else begin
            $display("apply finished %0d ring cycles after its frame", ring_edges - apply_edge);
          end
        end
      end
      OP_RING_WRITE: begin
        if (command.a == BROADCAST) ring_write(1'b1, HOP_TAKEN, command.b, command.d);
        else ring_write(1'b0, command.a[3:0], command.b, command.d);
      end
      OP_RING_READ: ring_read(1'b0, command.a[3:0], command.b, command.d);
      OP_RING_RESET: begin
        // Reset in the middle of a frame, which must then be lost
        for (int index = 0; index < 3; index++) begin
          ring_in_valid = 1'b1;
          ring_in_data = index == 0 ? {1'b0, 4'd3, RING_WRITE} : 8'h1F;
          while (!ring_in_ready) @(negedge ring_clk);
          @(negedge ring_clk);
        end
        ring_in_valid = 1'b0;
        ring_rst_n = 1'b0;
        ring_expect_q.delete();
        ring_mask_q.delete();
        ring_sent_q.delete();
        $display("ring reset at ring cycle %0d for %0d cycles", ring_edges, command.d);
        repeat (command.d) @(negedge ring_clk);

        // The next command's first byte is offered in the first cycle after the release
        ring_rst_n = 1'b1;
        ring_first_byte = 1'b1;
      end
      OP_RING_SELFTEST: ring_selftest(command.d, 32'(command.c));
      OP_APPLY_HELD: begin
        clk_hold = 1'b1;
        repeat (2) @(negedge ring_clk);
        ring_apply(bcast, hop);
        ring_drain();
        ring_hold = 1'b1;
        clk_hold = 1'b0;
        held_stage = 1;
        wait (held_stage == 2);
        ring_hold = 1'b0;
        ring_wait_apply(bcast, hop, 1'b1);
      end
      default: fail($sformatf("unknown ring command %02h", command.op));
    endcase
  endtask

  initial begin : ring_driver
    ring_cmd_t command;
    repeat (20) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_first_byte = 1'b1;
    forever begin
      if (ring_cmd_q.size() != 0) begin
        ring_busy = 1'b1;
        command = ring_cmd_q.pop_front();
        ring_execute(command);
        ring_busy = 1'b0;
      end else begin
        @(negedge ring_clk);
        ring_first_byte = 1'b0;
      end
    end
  end

  // Sample the ring output before the edge updates it
  logic [47:0] rx_frame = '0;
  int rx_count = 0;
  int rx_stamp = 0;
  int rx_header_cycle = 0;
  int ring_reset_cycles = 0;

  task automatic ring_check(input logic [47:0] received, input int stamp);
    logic [47:0] expected;
    logic [47:0] mask;
    int sent;
    if (ring_expect_q.size() == 0) begin
      fail($sformatf("unexpected ring frame %012h", received));
      return;
    end
    expected = ring_expect_q.pop_front();
    mask = ring_mask_q.pop_front();
    sent = ring_sent_q.pop_front();
    ring_last_frame = received;
    if ((received & mask) != (expected & mask)) fail($sformatf("ring frame %012h, expected %012h", received, expected));
    if (ring_latency < 0) begin
      ring_latency = stamp - sent;
      $display("ring latency %0d ring cycles", ring_latency);
    end else if (stamp - sent != ring_latency) begin
      fail($sformatf("ring frame took %0d ring cycles, earlier frames %0d", stamp - sent, ring_latency));
    end
    frames_checked++;
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count = 0;
      ring_reset_cycles++;
      if (ring_reset_cycles >= RING_RESET_SETTLE && ring_in_ready) begin
        fail($sformatf("ring_in_ready high %0d ring cycles into a ring reset", ring_reset_cycles));
      end
    end else begin
      ring_reset_cycles = 0;
      if (ring_out_valid) begin
        if (rx_count == 0) begin
          rx_stamp = ring_edges;
          rx_header_cycle = cycle;
          if (boundary_mode && ring_out_data[2:0] == RING_APPLY && apply_in_flight) boundary_returned();
        end
        rx_frame[8*rx_count +: 8] = ring_out_data;
        rx_count++;
        if (rx_count == 6) begin
          ring_check(rx_frame, rx_stamp);
          rx_count = 0;
        end
      end
    end
    ring_edges = ring_edges + 1;
  end


  // Boundary run: applies that alternate two fields while passes cross the
  // moment each apply frame comes back

  task automatic boundary_setup();
    boundary_shift[0] = int'(prng_words[4]);
    boundary_shift[1] = int'(prng_words[5]);
    for (int stream = 0; stream < 4; stream++) begin
      prng_state[stream] = (prng_words[1] * 32'h9E37_79B9) + (32'(stream) * 32'h85EB_CA6B) + 32'h1;
      if (prng_state[stream] == 32'h0) prng_state[stream] = 32'h1;
      boundary_built[stream] = 1'b0;
      pass_open[stream] = 1'b0;
      stream_open[stream] = 1'b0;
      stream_stopped[stream] = 1'b0;
      field_index[stream] = -1;
    end
  endtask

  // Offer the next beat: passes of random length, some starting with a short or empty beat
  task automatic boundary_next(input int stream);
    int count;
    logic [31:0] key;
    if (stream_stopped[stream]) return;
    prng_state[stream] = xorshift(prng_state[stream]);
    if (!stream_open[stream]) begin
      if (boundary_done) begin
        stream_stopped[stream] = 1'b1;
        return;
      end
      beats_left[stream] = 1 + int'(prng_state[stream] % prng_words[3]);
      case (prng_state[stream][18:16])
        3'd0: count = 0;
        3'd1: count = 1;
        3'd2: count = 3;
        3'd3: count = 4;
        default: count = 8;
      endcase
      if (count == 0) beats_left[stream] = 1;
    end else begin
      count = beats_left[stream] == 1 ? 1 + int'(prng_state[stream][23:21]) : 8;
    end

    // Keep the two fields of every key apart, so that each line tells its field
    s_tdata[stream] = '0;
    for (int slot = 0; slot < count; slot++) begin
      int lane = 2 * stream + slot / 4;
      prng_state[stream] = xorshift(prng_state[stream]);
      key = prng_state[stream];
      if (((key >> boundary_shift[0]) & 32'hF) == ((key >> boundary_shift[1]) & 32'hF)) key ^= 32'h1 << boundary_shift[1];
      s_tdata[stream][64*slot +: 64] = {key, 3'(lane), 29'(serial[lane])};
      serial[lane]++;
    end
    s_tkeep[stream] = count == 8 ? {64{1'b1}} : (64'h1 << (8 * count)) - 64'h1;
    s_tlast[stream] = beats_left[stream] == 1;
    beats_left[stream]--;
    stream_open[stream] = !s_tlast[stream];
    s_tvalid[stream] = 1'b1;
    holding[stream] = 1'b1;
  endtask

  task automatic boundary_taken(input int stream);
    int count = 0;
    while (count < 8 && s_tkeep[stream][8*count +: 8] == 8'hFF) count++;
    if (!pass_open[stream]) begin
      pass_start[stream].push_back(cycle);
      pass_open[stream] = 1'b1;
    end
    for (int slot = 0; slot < count; slot++) begin
      sent_q[2 * stream + slot / 4].push_back({8'(in_pass[stream]), s_tdata[stream][64*slot +: 64]});
    end
    if (s_tlast[stream]) begin
      in_pass[stream]++;
      passes_expected[stream]++;
      pass_open[stream] = 1'b0;
      if (apply_state == 0 && stream == apply_index % 4) apply_trigger = 1'b1;
    end
  endtask

  // The field whose ID of the line's first tuple is the line's TDEST
  function automatic int boundary_field(input logic [3:0] tdest, input logic [63:0] tuple);
    logic [31:0] key = tuple[63:32];
    logic old_fits = 4'((key >> boundary_shift[0]) & 32'hF) == tdest;
    logic new_fits = 4'((key >> boundary_shift[1]) & 32'hF) == tdest;
    if (old_fits == new_fits) begin
      fail($sformatf("line of dest %0d with key %08h fits %0s field", tdest, key, old_fits ? "either" : "neither"));
    end
    return new_fits ? boundary_shift[1] : boundary_shift[0];
  endfunction

  // Expect the lines of the stream's next pass in both lanes with one field
  task automatic boundary_build(input int stream, input int shift, input logic judge);
    int pass = out_pass[stream];
    int dest;
    logic [63:0] tuple;
    boundary_built[stream] = 1'b1;
    for (int lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
      while (sent_q[lane].size() != 0 && sent_q[lane][0][71:64] == 8'(pass)) begin
        tuple = sent_q[lane].pop_front()[63:0];
        dest = int'((tuple[63:32] >> shift) & 32'hF);
        build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
        build_line[lane][dest].count++;
        if (build_line[lane][dest].count == 4'd8) boundary_line(lane, dest, pass);
      end
      for (dest = 0; dest < 16; dest++) begin
        if (build_line[lane][dest].count != 4'd0) boundary_line(lane, dest, pass);
      end
    end
    if (pass >= pass_start[stream].size()) fail($sformatf("stream %0d: lines of pass %0d, which has not gone in", stream, pass));
    else if (judge) boundary_judge(stream, pass, pass_start[stream][pass], shift);
  endtask

  task automatic boundary_line(input int lane, input int dest, input int pass);
    line_t line = build_line[lane][dest];
    line.pass = 8'(pass);
    expect_q[lane][dest].push_back(line);
    build_line[lane][dest] = '0;
  endtask

  // Hold the pass's field to the times at which the apply frames came back
  task automatic boundary_judge(input int stream, input int pass, input int start, input int shift);
    int effective = boundary_shift[0];
    int effective_index = -1;
    int index = -2;
    logic near = 1'b0;
    for (int frame = 0; frame < return_cycle.size(); frame++) begin
      if (return_cycle[frame] + BOUNDARY_LATE <= start) begin
        effective = return_shift[frame];
        effective_index = frame;
      end else if (return_cycle[frame] < start + BOUNDARY_EARLY) begin
        near = 1'b1;
        if (return_shift[frame] == shift) index = frame;
      end
    end

    // A frame still on the ring comes back later than now
    if (apply_in_flight && cycle < start + BOUNDARY_EARLY) begin
      near = 1'b1;
      if (apply_in_flight_shift == shift) index = return_cycle.size();
    end
    if (index == -2 && shift == effective) index = effective_index;

    if (near) begin
      window_passes++;
      if (shift != effective) window_new++;
    end
    if (index == -2) begin
      fail($sformatf("stream %0d pass %0d started at cycle %0d with shift %0d; shift %0d applies then",
                     stream, pass, start, shift, effective));
    end else if (index < field_index[stream]) begin
      fail($sformatf("stream %0d pass %0d went back to shift %0d", stream, pass, shift));
    end else begin
      field_index[stream] = index;
    end
    if (trace) $display("stream %0d pass %0d: start %0d shift %0d", stream, pass, start, shift);
  endtask

  // The top acts on the header of the returned frame, which carries OP
  task automatic boundary_returned();
    // Show that a field taken before the frame came back is seen
    return_cycle.push_back(rx_header_cycle + (fault_name == "late_return" ? 200 : 0));
    return_shift.push_back(apply_in_flight_shift);
    apply_in_flight = 1'b0;
    $display("apply %0d of shift %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
  endtask

  // Apply the other field a swept number of cycles after a pass end of one stream
  task automatic boundary_schedule();
    case (apply_state)
      0: begin
        if (apply_trigger) begin
          apply_wait = int'(prng_words[8 + apply_index]);
          apply_state = 1;
        end
      end
      1: begin
        if (apply_wait > 0) begin
          apply_wait--;
        end else begin
          ring_cmd_q.push_back('{op: OP_APPLY, a: BROADCAST, b: 8'h00, c: 8'h00,
                                 d: 32'(boundary_shift[(apply_index + 1) % 2])});
          applies_issued++;
          apply_state = 2;
        end
      end
      default: begin
        if (applies_captured >= applies_issued && ring_idle()) begin
          apply_index++;
          apply_trigger = 1'b0;
          apply_state = 0;
          if (apply_index >= int'(prng_words[2])) boundary_done = 1'b1;
        end
      end
    endcase
  endtask

  function automatic logic boundary_finished();
    for (int stream = 0; stream < 4; stream++) begin
      if (!stream_stopped[stream]) return 1'b0;
    end
    return boundary_done && inputs_idle() && ring_idle() && lines_pending() == 0 && passes_done();
  endfunction

  task automatic boundary_report();
    $display("%0d passes started within the margins of an apply's return, %0d of them on the new field",
             window_passes, window_new);
    if (window_passes < int'(prng_words[6])) begin
      fail($sformatf("only %0d passes started near an apply's return, the run needs %0d", window_passes, prng_words[6]));
    end
    if (window_new == 0 || window_new == window_passes) fail("the passes near an apply's return all took one side");
  endtask

  // PRNG runs

  task automatic prng_setup();
    for (int lane = 0; lane < 8; lane++) begin
      ring_cmd_t command;
      lane_shift[lane] = int'(prng_words[8 + lane]);
      command = '{op: OP_RING_WRITE, a: 8'(lane + 1), b: 8'h00, c: 8'h00, d: prng_words[8 + lane]};
      ring_cmd_q.push_back(command);
    end
    ring_cmd_q.push_back('{op: OP_APPLY, a: BROADCAST, b: APPLY_ONLY, c: 8'h00, d: 32'h0});
    applies_issued++;
    for (int stream = 0; stream < 4; stream++) begin
      prng_state[stream] = (prng_words[1] * 32'h9E37_79B9) + (32'(stream) * 32'h85EB_CA6B) + 32'h1;
      if (prng_state[stream] == 32'h0) prng_state[stream] = 32'h1;
    end
  endtask

  // TREADY pattern of the backpressure run, in cycles from the first tuple
  task automatic backpressure_schedule();
    int time_now;
    if (first_cycle < 0) return;
    time_now = cycle - first_cycle;
    for (int stream = 0; stream < 4; stream++) begin
      if (time_now < 300) ready_mode[stream] = READY_HIGH;
      else if (time_now < 1500) ready_mode[stream] = READY_LOW;
      else if (time_now < 1800 + 80 * stream) ready_mode[stream] = READY_HIGH;
      else if (time_now < 2300 + 80 * stream) ready_mode[stream] = READY_LOW;
      else if (time_now < 2700) ready_mode[stream] = READY_HIGH;
      else begin
        ready_mode[stream] = READY_RANDOM;
        ready_percent[stream] = 60;
      end
    end
  endtask

  task automatic prng_report();
    int slowest = 0;
    real rate;
    for (int lane = 0; lane < 8; lane++) begin
      if (lines_formed[lane] != int'(prng_words[16 + lane]) || digest[lane] != prng_words[24 + lane]
          || tuples_formed[lane] != int'(prng_words[32 + lane]) || passes_formed[lane] != int'(prng_words[40 + lane])) begin
        fail($sformatf("lane %0d: %0d lines %0d tuples %0d passes digest %08h, the model gives %0d %0d %0d %08h",
                       lane, lines_formed[lane], tuples_formed[lane], passes_formed[lane], digest[lane],
                       prng_words[16 + lane], prng_words[32 + lane], prng_words[40 + lane], prng_words[24 + lane]));
      end
    end
    $display("line digests of all lanes compared with the model");
    if (test_name != "workload") return;

    if (window_starved != 0) fail($sformatf("the streams ran dry for %0d stream cycles inside the window", window_starved));
    for (int lane = 1; lane < 8; lane++) begin
      if (window_tuples[lane] < window_tuples[slowest]) slowest = lane;
    end
    for (int lane = 0; lane < 8; lane++) begin
      $display("lane %0d: %0.3f tuples per cycle", lane, real'(window_tuples[lane]) / real'(WINDOW_CYCLES));
    end
    rate = real'(window_tuples[slowest]) / real'(WINDOW_CYCLES);
    if (rate < MIN_TUPLES_PER_CYCLE) fail($sformatf("lane %0d: %0.3f tuples per cycle, below %0.1f", slowest, rate, MIN_TUPLES_PER_CYCLE));
    $display("FIGURE lane_tuples_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", real'(first_cycle + WINDOW_START) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(first_cycle + WINDOW_START + WINDOW_CYCLES) * period_ns);
  endtask

  // Main sequence

  initial begin : main
    string path;
    int file;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 32'h0) random_state = 32'h1;
    boundary_mode = test_name == "boundary";
    prng_mode = test_name == "workload" || test_name == "backpressure" || boundary_mode;
    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
    $display("top test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    for (int stream = 0; stream < 4; stream++) begin
      ready_mode[stream] = READY_HIGH;
      ready_percent[stream] = 100;
      ready_timer[stream] = 0;
      low_run[stream] = 0;
      recovery_left[stream] = 0;
      stalled[stream] = 1'b0;
      holding[stream] = 1'b0;
      taken[stream] = 1'b0;
      gap_left[stream] = -1;
      prng_pass[stream] = 0;
      prng_beat[stream] = 0;
      in_pass[stream] = 0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      serial[lane] = 0;
      lines_formed[lane] = 0;
      tuples_formed[lane] = 0;
      passes_formed[lane] = 0;
      digest[lane] = 32'h0;
      window_tuples[lane] = 0;
      last_line_cycle[lane] = -1;
      for (int dest = 0; dest < 16; dest++) build_line[lane][dest] = '0;
    end

    // Fail when the vectors are missing
    path = prng_mode ? {"tests/cases/top_", case_name, ".prm.hex"} : {"tests/cases/top_", case_name, ".stim.hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors %s for test '%s'", path, test_name);
      $finish;
    end
    $fclose(file);
    if (prng_mode) begin
      $readmemh(path, prng_words);
      if (prng_words[0] != PRNG_FORMAT) begin
        $display("BENCH FAIL: %s is not a parameter file", path);
        $finish;
      end
    end else begin
      $readmemh(path, stim);
      path = {"tests/cases/top_", case_name, ".exp.hex"};
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("BENCH FAIL: no vectors %s", path);
        $finish;
      end
      $fclose(file);
      $readmemh(path, expect_mem);
    end
    load_segment(0);
    check_recovery = test_name == "backpressure";
    show_tails = test_name == "skew";

    // Hold the core reset for 32 cycles
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
    if (boundary_mode) boundary_setup();
    else if (prng_mode) prng_setup();

    while (!finished) begin
      @(negedge clk);
      if (boundary_mode) begin
        if (!boundary_done) boundary_schedule();
        if (boundary_finished()) finished = 1'b1;
      end else if (prng_mode) begin
        if (!prng_started && applies_captured >= applies_issued && ring_idle()) begin
          prng_started = 1'b1;
          $display("shifts applied at cycle %0d", cycle);
        end
        if (test_name == "backpressure") backpressure_schedule();
        if (prng_started && lines_pending() == 0 && passes_done() && inputs_idle()
            && prng_pass[0] > int'(prng_words[2]) && prng_pass[1] > int'(prng_words[2])
            && prng_pass[2] > int'(prng_words[2]) && prng_pass[3] > int'(prng_words[2])) begin
          finished = 1'b1;
        end
      end
      if (!finished) step();
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: record %0d not done after %0d cycles, %0d lines missing",
                       pointer, MAX_CYCLES, lines_pending()));
        finished = 1'b1;
      end
      if (errors > FAIL_LIMIT) finished = 1'b1;
    end

    if (boundary_mode) boundary_report();
    else if (prng_mode) prng_report();
    if (test_name == "backpressure" && recoveries < 8) begin
      fail($sformatf("only %0d of 8 recovery windows after long stalls were checked", recoveries));
    end
    $display("checked %0d lines, %0d tuples, %0d passes, %0d ring frames, %0d beats sent",
             lines_checked, tuples_checked, passes_checked, frames_checked, beats_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
