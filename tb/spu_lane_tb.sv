// Lane testbench

`timescale 1ns/1ps

module spu_lane_tb;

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
  localparam logic [7:0] OP_SUSTAIN = 8'h0C;
  localparam logic [7:0] OP_GAPS = 8'h0D;
  localparam logic [7:0] OP_RING_WRITE = 8'h0E;
  localparam logic [7:0] OP_RING_SELFTEST = 8'h0F;
  localparam logic [7:0] OP_WAIT_LAST = 8'h10;
  localparam logic [7:0] OP_RESET_HOLD = 8'h11;
  localparam logic [7:0] OP_RESET_RELEASE = 8'h12;
  localparam logic [7:0] OP_APPLY_RESET = 8'h13;
  localparam logic [7:0] OP_COVER = 8'h14;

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

  // ring frame fields
  localparam logic [2:0] RING_WRITE = 3'd0;
  localparam logic [2:0] RING_READ = 3'd1;
  localparam logic [2:0] RING_APPLY = 3'd2;
  localparam logic [2:0] RING_REFUSED = 3'd7;
  localparam logic [3:0] HOP_TAKEN = 4'd15;
  localparam logic [31:0] READ_FILL = 32'hA5C3_5A3C;

  localparam int STIM_BITS = 320;
  localparam int EXP_BITS = 576;
  localparam int STIM_DEPTH = 4096;
  localparam int EXP_DEPTH = 2048;
  localparam int PRNG_WORDS = 64;
  localparam logic [31:0] PRNG_FORMAT = 32'h5052_4E47;
  localparam int MAX_CYCLES = 40000;
  localparam int FAIL_LIMIT = 20;

  // The workload window opens 300 cycles after the first tuple goes in, once the
  // line buffer has reached its steady fill, and stays open for 2000 cycles. The
  // first pass is 2600 half beats long, so no pass end falls inside it, and the
  // run fails if the stream has no half beat to offer in it.
  localparam int WINDOW_START = 300;
  localparam int WINDOW_CYCLES = 2000;

  // sustained rate on uniform keys
  localparam real MIN_TUPLES_PER_CYCLE = 3.0;

  // An apply has finished once a write to this unused address is no longer refused
  localparam logic [7:0] POLL_ADDRESS = 8'h3C;
  localparam int POLL_LIMIT = 64;

  // An apply that a core reset overlaps must still finish within this many ring cycles
  localparam int HANDSHAKE_LIMIT = 40;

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

  // Start the ring clock on an odd phase, so that its edges never meet the core clock's
  initial begin
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Design under test

  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic [2:0] in_count = 3'd0;
  logic in_last = 1'b0;
  logic in_apply = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [511:0] out_data;
  logic [3:0] out_count;
  logic [3:0] out_dest;
  logic out_last;
  logic [1:0] scan_out;

  spu_lane dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_count       (in_count),
    .in_last        (in_last),
    .in_apply       (in_apply),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_count      (out_count),
    .out_dest       (out_dest),
    .out_last       (out_last),
    .scan_en        (1'b0),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  // Run state

  string test_name;
  string case_name;
  string fault_name = "";
  logic previous_mark = 1'b0;
  int lines_taken = 0;
  int seed = 1;
  logic trace = 1'b0;
  int cycle = 0;
  int ring_edges = 0;
  int errors = 0;
  logic finished = 1'b0;

  logic [STIM_BITS-1:0] stim [STIM_DEPTH];
  logic [EXP_BITS-1:0] expect_mem [EXP_DEPTH];

  line_t expect_q [16][$];
  int segment = 0;
  int passes_expected = 0;
  int out_pass = 0;
  logic seen_partial = 1'b0;
  logic tail_held_q [$];
  int lines_checked = 0;
  int tuples_checked = 0;
  int passes_checked = 0;

  ring_cmd_t ring_cmd_q [$];
  logic ring_busy = 1'b0;
  logic [47:0] ring_expect_q [$];
  logic [47:0] ring_mask_q [$];
  logic [47:0] ring_last_frame = '0;
  int ring_sent_q [$];
  int frames_checked = 0;
  int applies_issued = 0;
  int apply_frames = 0;
  int apply_frame_cycle = 0;
  int apply_edge = 0;
  int cover_count [2];
  int applies_captured = 0;

  logic [31:0] random_state = 32'h1234_5678;

  logic prng_mode = 1'b0;
  logic prng_started = 1'b0;
  logic [31:0] prng_words [PRNG_WORDS];
  logic [31:0] prng_state = 32'h1;
  int prng_pass = 0;
  int prng_half = 0;
  int serial = 0;
  line_t build_line [16];
  int in_pass = 0;
  int lines_formed = 0;
  int tuples_formed = 0;
  int passes_formed = 0;
  logic [31:0] digest = 32'h0;
  int first_cycle = -1;
  int window_tuples = 0;
  int window_starved = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= FAIL_LIMIT) $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state = xorshift(random_state);
    return random_state;
  endfunction

  function automatic logic percent_roll(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  always @(posedge clk) cycle <= cycle + 1;

  // Expected lines

  task automatic load_segment(input int number);
    logic [EXP_BITS-1:0] record;
    line_t line;
    for (int dest = 0; dest < 16; dest++) expect_q[dest].delete();
    passes_expected = 0;
    out_pass = 0;
    seen_partial = 1'b0;
    tail_held_q.delete();
    for (int index = 0; index < EXP_DEPTH; index++) begin
      record = expect_mem[index];
      if (record[7:0] == EXP_END) break;
      if (int'(record[15:8]) == number) begin
        if (record[7:0] == EXP_LINE) begin
          line.pass = record[23:16];
          line.count = record[31:28];
          line.data = record[575:64];
          expect_q[record[27:24]].push_back(line);
        end else if (record[7:0] == EXP_PASS) begin
          passes_expected++;
        end
      end
    end
    $display("segment %0d: %0d passes expected", number, passes_expected);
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

  function automatic logic [511:0] slot_mask(input logic [3:0] count);
    logic [511:0] mask = '0;
    for (int slot = 0; slot < 8; slot++) begin
      if (slot < int'(count)) mask[64*slot +: 64] = {64{1'b1}};
    end
    return mask;
  endfunction

  function automatic int lines_left(input int pass);
    int left = 0;
    for (int dest = 0; dest < 16; dest++) begin
      for (int index = 0; index < expect_q[dest].size(); index++) begin
        if (int'(expect_q[dest][index].pass) == pass) left++;
      end
    end
    return left;
  endfunction

  function automatic int lines_pending();
    int left = 0;
    for (int dest = 0; dest < 16; dest++) left += expect_q[dest].size();
    return left;
  endfunction

  task automatic check_line(input logic [3:0] dest, input logic [3:0] count, input logic [511:0] data,
                            input logic last);
    line_t expected;
    logic [511:0] mask;

    if (trace) $display("line: pass %0d dest %0d count %0d last %0b row %08h", out_pass, dest, count, last, data[31:0]);
    if (count > 4'd8) fail($sformatf("out_count %0d above 8", count));

    if (count == 4'd0) begin
      if (!last) fail("line with out_count 0 and no out_last");
      if (data != '0 || dest != 4'd0) fail("empty out_last beat with data or dest not zero");
      if (seen_partial) fail($sformatf("pass %0d: out_last on an empty beat after its partial lines", out_pass));
    end else begin
      if (expect_q[dest].size() == 0) begin
        fail($sformatf("unexpected line: dest %0d count %0d row %08h", dest, count, data[31:0]));
      end else begin
        expected = expect_q[dest].pop_front();
        mask = slot_mask(count);
        if (int'(expected.pass) != out_pass) begin
          fail($sformatf("line of pass %0d (dest %0d row %08h) sent in pass %0d, before its out_last",
                         expected.pass, dest, expected.data[31:0], out_pass));
        end
        if (expected.count != count || (data & mask) != (expected.data & mask)) begin
          fail($sformatf("pass %0d dest %0d: got count %0d, expected %0d; %s",
                         out_pass, dest, count, expected.count, first_difference(data, expected.data, count)));
        end
      end
      lines_checked++;
      tuples_checked += int'(count);
      if (count < 4'd8) seen_partial = 1'b1;
      else if (seen_partial) fail($sformatf("pass %0d: full line for dest %0d after a partial line", out_pass, dest));
    end

    if (last) begin
      // A pass whose last half beat held tuples still has a line to send when it ends
      if (tail_held_q.size() == 0) begin
        fail($sformatf("out_last of pass %0d before its last half beat went in", out_pass));
      end else if (tail_held_q.pop_front() && count == 4'd0) begin
        fail($sformatf("pass %0d: out_last on an empty beat, but its last half beat held tuples", out_pass));
      end
      if (lines_left(out_pass) != 0) begin
        fail($sformatf("out_last of pass %0d with %0d of its lines still to come", out_pass, lines_left(out_pass)));
      end
      out_pass++;
      passes_checked++;
      seen_partial = 1'b0;
      if (out_pass > passes_expected) fail($sformatf("out_last number %0d, only %0d passes sent", out_pass, passes_expected));
    end
  endtask

  // Lines formed from PRNG half beats, and their digest

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] fnv_byte(input logic [31:0] value, input logic [7:0] data);
    return (value ^ {24'h0, data}) * 32'h0100_0193;
  endfunction

  function automatic logic [31:0] fnv_line(input int pass, input int dest, input line_t line);
    logic [31:0] value = 32'h811C_9DC5;
    value = fnv_byte(value, 8'h00);
    value = fnv_byte(value, 8'(pass));
    value = fnv_byte(value, 8'(dest));
    value = fnv_byte(value, 8'(line.count));
    for (int slot = 0; slot < int'(line.count); slot++) begin
      for (int index = 0; index < 8; index++) value = fnv_byte(value, line.data[64*slot + 8*index +: 8]);
    end
    return value;
  endfunction

  task automatic form_line(input int dest);
    line_t line = build_line[dest];
    line.pass = 8'(in_pass);
    expect_q[dest].push_back(line);
    digest += fnv_line(in_pass, dest, line);
    lines_formed++;
    build_line[dest] = '0;
  endtask

  task automatic form_half(input logic [255:0] data, input logic [2:0] count, input logic last);
    int dest;
    logic [63:0] tuple;
    for (int slot = 0; slot < int'(count); slot++) begin
      tuple = data[64*slot +: 64];
      dest = int'((tuple[63:32] >> prng_words[8]) & 32'hF);
      build_line[dest].data[64*int'(build_line[dest].count) +: 64] = tuple;
      build_line[dest].count++;
      tuples_formed++;
      if (build_line[dest].count == 4'd8) form_line(dest);
    end
    if (last) begin
      for (dest = 0; dest < 16; dest++) begin
        if (build_line[dest].count != 4'd0) form_line(dest);
      end
      passes_formed++;
      in_pass++;
      passes_expected++;
    end
  endtask

  // Offer the next PRNG half beat: an empty pass first, so that the applied shift holds from the first tuple on
  task automatic prng_next();
    int halves;
    if (prng_pass > int'(prng_words[2])) return;
    halves = prng_pass == 0 ? 0 : int'(prng_words[3 + prng_pass]);
    if (halves == 0) begin
      in_data = '0;
      in_count = 3'd0;
      in_last = 1'b1;
      in_apply = prng_pass == 0;
    end else begin
      for (int slot = 0; slot < 4; slot++) begin
        prng_state = xorshift(prng_state);
        in_data[64*slot +: 64] = {prng_state, 32'(serial)};
        serial++;
      end
      in_count = 3'd4;
      in_last = prng_half == halves - 1;
      in_apply = 1'b0;
      prng_half++;
    end
    if (in_last) begin
      prng_pass++;
      prng_half = 0;
    end
    in_valid = 1'b1;
    holding = 1'b1;
    half_beats_sent++;
  endtask

  task automatic prng_report();
    real rate;
    if (lines_formed != int'(prng_words[16]) || digest != prng_words[24]
        || tuples_formed != int'(prng_words[32]) || passes_formed != int'(prng_words[40])) begin
      fail($sformatf("%0d lines %0d tuples %0d passes digest %08h, the model gives %0d %0d %0d %08h",
                     lines_formed, tuples_formed, passes_formed, digest,
                     prng_words[16], prng_words[32], prng_words[40], prng_words[24]));
    end
    $display("line digest compared with the model");
    if (window_starved != 0) fail($sformatf("the stream ran dry for %0d cycles inside the window", window_starved));
    rate = real'(window_tuples) / real'(WINDOW_CYCLES);
    if (rate < MIN_TUPLES_PER_CYCLE) fail($sformatf("%0.3f tuples per cycle, below %0.1f", rate, MIN_TUPLES_PER_CYCLE));
    $display("FIGURE lane_tuples_per_cycle %0.3f", rate);
    $display("FIGURE window_start_ns %0.1f", real'(first_cycle + WINDOW_START) * period_ns);
    $display("FIGURE window_end_ns %0.1f", real'(first_cycle + WINDOW_START + WINDOW_CYCLES) * period_ns);
  endtask

  // Output monitor

  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int ready_timer = 0;
  logic [31:0] ready_pattern = '1;
  int pattern_bit = 0;
  logic stalled = 1'b0;
  logic line_taken = 1'b0;
  logic [520:0] held_line;
  int reset_cycles = 0;

  task automatic monitor_output();
    if (ready_timer > 0) begin
      ready_timer--;
      if (ready_timer == 0) ready_mode = READY_HIGH;
    end
    case (ready_mode)
      READY_LOW: out_ready = 1'b0;
      READY_HIGH: out_ready = 1'b1;
      READY_PATTERN: begin
        out_ready = ready_pattern[pattern_bit];
        pattern_bit = (pattern_bit + 1) % 32;
      end
      default: out_ready = percent_roll(ready_percent);
    endcase

    // Allow two edges for the registered ports to see the reset
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles >= 2 && out_valid) fail("out_valid high during core reset");
      if (reset_cycles >= 2 && in_ready) fail("in_ready high during core reset");
      stalled = 1'b0;
      line_taken = 1'b0;
      return;
    end
    reset_cycles = 0;

    if (stalled) begin
      if (!out_valid) fail("out_valid fell before the line was taken");
      else if ({out_data, out_count, out_dest, out_last} != held_line) fail("line changed while out_ready was low");
    end

    if (out_valid && out_ready) begin
      check_line(out_dest, out_count, out_data, out_last);

      // Show that a line taken twice is seen
      lines_taken++;
      if (fault_name == "duplicate_line" && lines_taken == 100) check_line(out_dest, out_count, out_data, out_last);
    end

    // Count lines taken in consecutive cycles
    if (out_valid && out_ready && line_taken) cover_count[COVER_SAME_LANE]++;
    line_taken = out_valid && out_ready;
    stalled = out_valid && !out_ready;
    held_line = {out_data, out_count, out_dest, out_last};
  endtask

  // Input driver and record dispatcher

  int pointer = 0;
  logic holding = 1'b0;
  logic taken = 1'b0;
  int gap_left = -1;
  int gap_percent = 0;
  int wait_left = -1;
  int half_beats_sent = 0;
  logic sustain_on = 1'b0;
  int sustain_cycles = 0;
  int sustain_stalls = 0;
  logic core_reset_active = 1'b0;
  int apply_reset_state = 0;
  int apply_reset_frames = 0;

  function automatic logic ring_idle();
    return ring_cmd_q.size() == 0 && !ring_busy && ring_expect_q.size() == 0;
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

  task automatic dispatch();
    logic blocked = 1'b0;
    logic [STIM_BITS-1:0] record;
    while (!holding && !blocked && !finished) begin
      record = stim[pointer];
      case (record[7:0])
        OP_DATA: begin
          if (gap_left < 0) begin
            gap_left = int'(record[31:24]);
            while (gap_percent > 0 && percent_roll(gap_percent)) gap_left++;
          end
          if (gap_left > 0) begin
            gap_left--;
            blocked = 1'b1;
          end else begin
            gap_left = -1;
            in_valid = 1'b1;
            in_count = record[10:8];
            in_last = record[16];
            in_apply = record[17];

            // Show that a mark one half beat late is seen
            if (fault_name == "late_mark") begin
              in_apply = previous_mark;
              previous_mark = record[17];
            end
            in_data = record[319:64];
            holding = 1'b1;
            half_beats_sent++;
            pointer++;
          end
        end
        OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST: begin
          if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST) applies_issued++;
          queue_ring(record[7:0], record[63:0]);
          pointer++;
        end
        OP_RESET_HOLD: begin
          rst_n = 1'b0;
          in_valid = 1'b0;
          $display("core reset held from cycle %0d", cycle);
          pointer++;
        end
        OP_RESET_RELEASE: begin
          rst_n = 1'b1;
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
              rst_n = 1'b0;
              in_valid = 1'b0;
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
            rst_n = 1'b1;
            segment++;
            load_segment(segment);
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
        OP_SYNC_APPLY: begin
          if (applies_captured >= applies_issued) pointer++;
          else blocked = 1'b1;
        end
        OP_SYNC_RING: begin
          if (ring_idle()) pointer++;
          else blocked = 1'b1;
        end
        OP_WAIT_OUT: begin
          if (lines_left(int'(record[15:8])) == 0) pointer++;
          else blocked = 1'b1;
        end
        OP_WAIT_LAST: begin
          if (out_pass > int'(record[15:8])) pointer++;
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
          ready_mode = int'(record[15:8]);
          ready_percent = int'(record[23:16]);
          if (ready_mode == READY_PATTERN) begin
            ready_pattern = record[63:32];
            pattern_bit = 0;
            ready_timer = 0;
          end else begin
            ready_timer = int'(record[63:32]);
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
        OP_SUSTAIN: begin
          if (record[8]) begin
            sustain_on = 1'b1;
            sustain_cycles = 0;
            sustain_stalls = 0;
          end else begin
            sustain_on = 1'b0;
            if (sustain_stalls != 0) begin
              fail($sformatf("one-partition stream lost %0d of %0d cycles; the fill-pointer stage must take a batch every cycle",
                             sustain_stalls, sustain_cycles));
            end else begin
              $display("sustained one half beat per cycle for %0d cycles", sustain_cycles);
            end
          end
          pointer++;
        end
        OP_CORE_RESET: begin
          if (!core_reset_active) begin
            // Drop the half beat and every expected line of the segment
            core_reset_active = 1'b1;
            rst_n = 1'b0;
            in_valid = 1'b0;
            wait_left = int'(record[63:32]);
            $display("core reset at cycle %0d for %0d cycles", cycle, wait_left);
            blocked = 1'b1;
          end else if (wait_left > 1) begin
            wait_left--;
            blocked = 1'b1;
          end else begin
            // Release, and offer the next half beat in the same cycle
            wait_left = -1;
            core_reset_active = 1'b0;
            rst_n = 1'b1;
            segment++;
            load_segment(segment);
            pointer++;
          end
        end
        OP_END: begin
          if (lines_pending() == 0 && out_pass >= passes_expected && ring_idle()) finished = 1'b1;
          else blocked = 1'b1;
        end
        default: begin
          fail($sformatf("unknown record %02h at %0d", record[7:0], pointer));
          finished = 1'b1;
        end
      endcase
    end
  endtask

  // Drive and sample on the falling clock edge, so that a transfer at the next
  // rising edge is decided by the port values of this moment
  task automatic step();
    monitor_output();

    // The half beat on the port went in at the last edge
    if (taken) begin
      if (in_last) tail_held_q.push_back(in_count != 3'd0);
      if (prng_mode) begin
        form_half(in_data, in_count, in_last);
        if (first_cycle < 0 && in_count != 3'd0) begin
          first_cycle = cycle;
          $display("first tuple at cycle %0d", cycle);
        end
        if (first_cycle >= 0 && cycle >= first_cycle + WINDOW_START && cycle < first_cycle + WINDOW_START + WINDOW_CYCLES) begin
          window_tuples += int'(in_count);
        end
      end
      holding = 1'b0;
      in_valid = 1'b0;
      taken = 1'b0;

      // The half beat after a transfer must be refused when the lane is full
      if (!in_ready) cover_count[COVER_READY_FALL]++;
    end
    if (!prng_mode) dispatch();
    else if (prng_started && !holding) prng_next();

    // Drive in_apply at random while no half beat is offered, which must change nothing
    if (!holding && !prng_mode) in_apply = percent_roll(50);
    if (prng_mode && first_cycle >= 0 && cycle >= first_cycle + WINDOW_START
        && cycle < first_cycle + WINDOW_START + WINDOW_CYCLES && !holding) begin
      window_starved++;
    end
    taken = holding && in_valid && in_ready && rst_n;
    if (sustain_on) begin
      sustain_cycles++;
      if (!taken) sustain_stalls++;
    end
  endtask

  // Configuration ring

  function automatic logic [47:0] frame(input logic bcast, input logic [3:0] hop, input logic [2:0] op,
                                        input logic [7:0] address, input logic [31:0] data);
    return {data, address, bcast, hop, op};
  endfunction

  function automatic logic [3:0] hop_after(input logic bcast, input logic [3:0] hop);
    if (bcast) return hop;
    if (hop == 4'd0) return HOP_TAKEN;
    if (hop == HOP_TAKEN) return hop;
    return hop - 4'd1;
  endfunction

  // Send one frame, with idle ring cycles between its bytes
  task automatic ring_send(input logic [47:0] sent, input logic [47:0] expected, input int idle,
                         input logic [47:0] mask = {48{1'b1}});
    for (int index = 0; index < 6; index++) begin
      if (index > 0) repeat (idle) @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = sent[8*index +: 8];
      if (index == 0) begin
        ring_expect_q.push_back(expected);
        ring_mask_q.push_back(mask);
        ring_sent_q.push_back(ring_edges);
      end
      @(negedge ring_clk);

      // Note when the header of an apply went in, since the request rises on it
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

  // Expect a write or apply to come back refused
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

  // Check the frame rules of the lane's node, leaving the given SHIFT applied and 0x0A held
  task automatic ring_selftest(input logic [31:0] applied);
    $display("ring frame checks at ring cycle %0d", ring_edges);

    // Write, read back, unused addresses
    ring_write(1'b0, 4'd0, 8'h00, 32'h11);
    ring_read(1'b0, 4'd0, 8'h00, 32'h11);
    ring_read(1'b0, 4'd0, 8'h37, 32'h0);
    ring_write(1'b0, 4'd0, 8'h05, 32'hFFFF_FFFF);
    ring_read(1'b0, 4'd0, 8'h00, 32'h11);

    // Hop rules: frames for other nodes pass with HOP lowered or kept
    ring_write(1'b0, 4'd3, 8'h00, 32'h05);
    ring_write(1'b0, 4'd1, 8'h00, 32'h06);
    ring_write(1'b0, 4'd14, 8'h00, 32'h07);
    ring_write(1'b0, HOP_TAKEN, 8'h00, 32'h08);
    ring_send(frame(1'b0, 4'd2, 3'd5, 8'h00, 32'h09), frame(1'b0, 4'd1, 3'd5, 8'h00, 32'h09), 0);
    ring_send(frame(1'b0, 4'd7, RING_REFUSED, 8'h00, 32'h0A), frame(1'b0, 4'd6, RING_REFUSED, 8'h00, 32'h0A), 0);
    ring_read(1'b0, 4'd0, 8'h00, 32'h11);

    // Broadcast frames keep their HOP
    ring_write(1'b1, HOP_TAKEN, 8'h00, 32'h07);
    ring_read(1'b0, 4'd0, 8'h00, 32'h07);
    ring_read(1'b1, 4'd6, 8'h00, 32'h07);
    ring_write(1'b1, 4'd0, 8'h00, 32'h08);
    ring_read(1'b0, 4'd0, 8'h00, 32'h08);

    // Idle cycles between the bytes of a frame
    ring_send(frame(1'b0, 4'd0, RING_WRITE, 8'h00, 32'h0C), frame(1'b0, HOP_TAKEN, RING_WRITE, 8'h00, 32'h0C), 3);
    ring_send(frame(1'b0, 4'd0, RING_READ, 8'h00, READ_FILL), frame(1'b0, HOP_TAKEN, RING_READ, 8'h00, 32'h0C), 1);
    ring_drain();

    // Hold the core clock, so that the apply cannot be acknowledged while the refused frames pass
    ring_write(1'b0, 4'd0, 8'h00, applied);
    ring_drain();
    clk_hold = 1'b1;
    ring_apply(1'b0, 4'd0);
    ring_refused(1'b0, 4'd0, RING_WRITE, 32'h0A);
    ring_refused(1'b0, 4'd0, RING_APPLY, 32'h0);
    ring_refused(1'b1, HOP_TAKEN, RING_WRITE, 32'h0B);
    ring_refused(1'b1, 4'd3, RING_APPLY, 32'h0);
    ring_read(1'b0, 4'd0, 8'h00, applied);
    ring_drain();
    repeat (10) @(negedge ring_clk);
    ring_refused(1'b0, 4'd0, RING_WRITE, 32'h0C);
    ring_drain();
    clk_hold = 1'b0;
    ring_wait_apply(1'b0, 4'd0, 1'b1);

    // Writes are taken again once the apply has finished
    ring_write(1'b0, 4'd0, 8'h00, 32'h0A);
    ring_read(1'b0, 4'd0, 8'h00, 32'h0A);
    ring_drain();
  endtask

  task automatic ring_execute(input ring_cmd_t command);
    logic bcast;
    logic [3:0] hop;
    bcast = command.a == BROADCAST;
    hop = bcast ? HOP_TAKEN : 4'd0;
    case (command.op)
      OP_APPLY: begin
        if ((command.b & APPLY_ONLY) == 8'h00) ring_write(bcast, hop, 8'h00, command.d);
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
      OP_RING_WRITE: ring_write(1'b0, 4'd0, command.b, command.d);
      OP_RING_READ: ring_read(1'b0, 4'd0, command.b, command.d);
      OP_RING_RESET: begin
        // Reset in the middle of a frame, which must then be lost
        ring_in_valid = 1'b1;
        ring_in_data = {1'b0, 4'd0, RING_WRITE};
        @(negedge ring_clk);
        ring_in_data = 8'h00;
        @(negedge ring_clk);
        ring_in_data = 8'h1F;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_rst_n = 1'b0;
        ring_expect_q.delete();
        ring_mask_q.delete();
        ring_sent_q.delete();
        $display("ring reset at ring cycle %0d for %0d cycles", ring_edges, command.d);
        repeat (command.d) @(negedge ring_clk);

        // The next command's first byte goes in the first cycle after the release
        ring_rst_n = 1'b1;
      end
      OP_RING_SELFTEST: ring_selftest(command.d);
      default: fail($sformatf("unknown ring command %02h", command.op));
    endcase
  endtask

  initial begin : ring_driver
    ring_cmd_t command;
    repeat (8) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    forever begin
      if (ring_cmd_q.size() != 0) begin
        ring_busy = 1'b1;
        command = ring_cmd_q.pop_front();
        ring_execute(command);
        ring_busy = 1'b0;
      end else begin
        @(negedge ring_clk);
      end
    end
  end

  // Sample the ring output before the edge updates it
  logic [47:0] rx_frame = '0;
  int rx_count = 0;
  int rx_stamp = 0;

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
    if (stamp - sent != 1) fail($sformatf("ring frame took %0d ring cycles through the lane, not 1", stamp - sent));
    frames_checked++;
  endtask

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      rx_count = 0;
    end else if (ring_out_valid) begin
      if (rx_count == 0) rx_stamp = ring_edges;
      rx_frame[8*rx_count +: 8] = ring_out_data;
      rx_count++;
      if (rx_count == 6) begin
        ring_check(rx_frame, rx_stamp);
        rx_count = 0;
      end
    end
    ring_edges = ring_edges + 1;
  end

  // Main sequence

  initial begin : main
    string stim_path;
    string expect_path;
    int file;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
    if (random_state == 32'h0) random_state = 32'h1;
    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
    prng_mode = test_name == "workload";
    stim_path = {"tests/cases/lane_", case_name, prng_mode ? ".prm.hex" : ".stim.hex"};
    expect_path = {"tests/cases/lane_", case_name, ".exp.hex"};
    $display("lane test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    for (int dest = 0; dest < 16; dest++) build_line[dest] = '0;

    // Fail when the vectors are missing
    file = $fopen(stim_path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: no vectors %s for test '%s'", stim_path, test_name);
      $finish;
    end
    $fclose(file);
    if (prng_mode) begin
      $readmemh(stim_path, prng_words);
      if (prng_words[0] != PRNG_FORMAT) begin
        $display("BENCH FAIL: %s is not a parameter file", stim_path);
        $finish;
      end
      prng_state = (prng_words[1] * 32'h9E37_79B9) + 32'h1;
      if (prng_state == 32'h0) prng_state = 32'h1;
    end else begin
      file = $fopen(expect_path, "r");
      if (file == 0) begin
        $display("BENCH FAIL: no vectors %s", expect_path);
        $finish;
      end
      $fclose(file);
      $readmemh(stim_path, stim);
      $readmemh(expect_path, expect_mem);
      load_segment(0);
    end

    // Hold the core reset for 16 cycles
    repeat (16) @(negedge clk);
    rst_n = 1'b1;

    // Apply the shift of a PRNG run before its first half beat
    if (prng_mode) begin
      ring_cmd_q.push_back('{op: OP_APPLY, a: 8'h00, b: 8'h00, c: 8'h00, d: prng_words[8]});
      applies_issued++;
    end

    while (!finished) begin
      @(negedge clk);
      if (prng_mode) begin
        if (!prng_started && applies_captured >= applies_issued && ring_idle()) begin
          prng_started = 1'b1;
          $display("shift applied at cycle %0d", cycle);
        end
        if (prng_started && prng_pass > int'(prng_words[2]) && !holding && lines_pending() == 0
            && out_pass >= passes_expected) begin
          finished = 1'b1;
        end
      end
      if (!finished) step();
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: record %0d of the stimulus not done after %0d cycles, %0d lines missing",
                       pointer, MAX_CYCLES, lines_pending()));
        finished = 1'b1;
      end
      if (errors > FAIL_LIMIT) finished = 1'b1;
    end

    if (prng_mode) prng_report();
    $display("checked %0d lines, %0d tuples, %0d passes, %0d ring frames, %0d half beats sent",
             lines_checked, tuples_checked, passes_checked, frames_checked, half_beats_sent);
    $display("FIGURE cycles %0d", cycle);
    if (errors != 0) $display("BENCH FAIL: %0d errors", errors);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
