--- a/tb/spu_lane_tb.sv
+++ b/tb/spu_lane_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] OP_RESET_RELEASE = 8'h12;
   localparam logic [7:0] OP_APPLY_RESET = 8'h13;
   localparam logic [7:0] OP_COVER = 8'h14;
+  localparam logic [7:0] OP_REFUSED_WRITE = 8'h16;
 
   localparam logic [7:0] EXP_END = 8'h00;
   localparam logic [7:0] EXP_LINE = 8'h01;
@@ -52,12 +53,20 @@
   localparam logic [3:0] HOP_TAKEN = 4'd15;
   localparam logic [31:0] READ_FILL = 32'hA5C3_5A3C;
 
+  // final revision lane registers
+  localparam logic [7:0] REG_MODE = 8'h01;
+  localparam logic [7:0] REG_MASK0 = 8'h08;
+  localparam logic [7:0] REG_MASK3 = 8'h0B;
+
   localparam int STIM_BITS = 320;
   localparam int EXP_BITS = 576;
   localparam int STIM_DEPTH = 4096;
   localparam int EXP_DEPTH = 2048;
   localparam int PRNG_WORDS = 64;
   localparam logic [31:0] PRNG_FORMAT = 32'h5052_4E47;
+
+  // A hash PRNG run sets bit 0 of this word and gives the four masks in the words after it
+  localparam int PRNG_HASH = 48;
   localparam int MAX_CYCLES = 40000;
   localparam int FAIL_LIMIT = 20;
 
@@ -167,6 +176,8 @@
   string test_name;
   string case_name;
   string fault_name = "";
+  string case_directory;
+  logic hash_run = 1'b0;
   logic previous_mark = 1'b0;
   int lines_taken = 0;
   int seed = 1;
@@ -218,6 +229,8 @@
   int tuples_formed = 0;
   int passes_formed = 0;
   logic [31:0] digest = 32'h0;
+  logic prng_hash = 1'b0;
+  logic [31:0] prng_masks [4];
   int first_cycle = -1;
   int window_tuples = 0;
   int window_starved = 0;
@@ -384,12 +397,20 @@
     build_line[dest] = '0;
   endtask
 
+  // ID bit n is the parity of the key under mask n
+  function automatic int hash_dest(input logic [31:0] key);
+    int dest = 0;
+    for (int index = 0; index < 4; index++) dest |= int'(^(key & prng_masks[index])) << index;
+    return dest;
+  endfunction
+
   task automatic form_half(input logic [255:0] data, input logic [2:0] count, input logic last);
     int dest;
     logic [63:0] tuple;
     for (int slot = 0; slot < int'(count); slot++) begin
       tuple = data[64*slot +: 64];
-      dest = int'((tuple[63:32] >> prng_words[8]) & 32'hF);
+      if (prng_hash) dest = hash_dest(tuple[63:32]);
+      else dest = int'((tuple[63:32] >> prng_words[8]) & 32'hF);
       build_line[dest].data[64*int'(build_line[dest].count) +: 64] = tuple;
       build_line[dest].count++;
       tuples_formed++;
@@ -572,8 +593,8 @@
             pointer++;
           end
         end
-        OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST: begin
-          if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST) applies_issued++;
+        OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST, OP_REFUSED_WRITE: begin
+          if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST || record[7:0] == OP_REFUSED_WRITE) applies_issued++;
           queue_ring(record[7:0], record[63:0]);
           pointer++;
         end
@@ -703,6 +724,9 @@
             in_valid = 1'b0;
             wait_left = int'(record[63:32]);
             $display("core reset at cycle %0d for %0d cycles", cycle, wait_left);
+
+            // Show that a core reset which also clears the ring registers is seen
+            if (fault_name == "ring_with_core") ring_rst_n = 1'b0;
             blocked = 1'b1;
           end else if (wait_left > 1) begin
             wait_left--;
@@ -712,6 +736,7 @@
             wait_left = -1;
             core_reset_active = 1'b0;
             rst_n = 1'b1;
+            if (fault_name == "ring_with_core") ring_rst_n = 1'b1;
             segment++;
             load_segment(segment);
             pointer++;
@@ -913,6 +938,8 @@
   task automatic ring_execute(input ring_cmd_t command);
     logic bcast;
     logic [3:0] hop;
+    logic [31:0] value;
+    logic [2:0] expected_op;
     bcast = command.a == BROADCAST;
     hop = bcast ? HOP_TAKEN : 4'd0;
     case (command.op)
@@ -928,8 +955,14 @@
           end
         end
       end
-      OP_RING_WRITE: ring_write(1'b0, 4'd0, command.b, command.d);
-      OP_RING_READ: ring_read(1'b0, 4'd0, command.b, command.d);
+      OP_RING_WRITE: begin
+        value = command.d;
+
+        // Show that a mask written with a wrong bit is seen
+        if (fault_name == "mask_bit" && command.b >= REG_MASK0 && command.b <= REG_MASK3) value[0] = ~value[0];
+        ring_write(bcast, hop, command.b, value);
+      end
+      OP_RING_READ: ring_read(bcast, hop, command.b, command.d);
       OP_RING_RESET: begin
         // Reset in the middle of a frame, which must then be lost
         ring_in_valid = 1'b1;
@@ -945,12 +978,28 @@
         ring_mask_q.delete();
         ring_sent_q.delete();
         $display("ring reset at ring cycle %0d for %0d cycles", ring_edges, command.d);
+
+        // Show that a ring reset which also resets the core is seen
+        if (fault_name == "core_with_ring") rst_n = 1'b0;
         repeat (command.d) @(negedge ring_clk);
+        if (fault_name == "core_with_ring") rst_n = 1'b1;
 
         // The next command's first byte goes in the first cycle after the release
         ring_rst_n = 1'b1;
       end
       OP_RING_SELFTEST: ring_selftest(command.d);
+      OP_REFUSED_WRITE: begin
+        // Hold the core clock, so that the apply is still in progress when the write arrives
+        ring_drain();
+        clk_hold = 1'b1;
+        ring_apply(bcast, hop);
+        expected_op = fault_name == "unrefused" ? RING_WRITE : RING_REFUSED;
+        ring_send(frame(bcast, hop, RING_WRITE, command.b, command.d),
+                  frame(bcast, hop_after(bcast, hop), expected_op, command.b, command.d), 0);
+        ring_drain();
+        clk_hold = 1'b0;
+        ring_wait_apply(bcast, hop, 1'b1);
+      end
       default: fail($sformatf("unknown ring command %02h", command.op));
     endcase
   endtask
@@ -1021,10 +1070,14 @@
     if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     if (random_state == 32'h0) random_state = 32'h1;
-    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
-    prng_mode = test_name == "workload";
-    stim_path = {"tests/cases/lane_", case_name, prng_mode ? ".prm.hex" : ".stim.hex"};
-    expect_path = {"tests/cases/lane_", case_name, ".exp.hex"};
+    case_name = test_name == "random" || test_name == "hash_random" ? $sformatf("%s_s%0d", test_name, seed) : test_name;
+    prng_mode = test_name == "workload" || test_name == "hash_workload";
+
+    // The hash runs' vectors stand beside their generator
+    hash_run = test_name.len() > 5 && test_name.substr(0, 4) == "hash_";
+    case_directory = hash_run ? "eco/hash/cases/" : "tests/cases/";
+    stim_path = {case_directory, "lane_", case_name, prng_mode ? ".prm.hex" : ".stim.hex"};
+    expect_path = {case_directory, "lane_", case_name, ".exp.hex"};
     $display("lane test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
     for (int dest = 0; dest < 16; dest++) build_line[dest] = '0;
 
@@ -1043,6 +1096,16 @@
       end
       prng_state = (prng_words[1] * 32'h9E37_79B9) + 32'h1;
       if (prng_state == 32'h0) prng_state = 32'h1;
+      prng_hash = prng_words[PRNG_HASH][0];
+      for (int index = 0; index < 4; index++) prng_masks[index] = prng_words[PRNG_HASH + 1 + index];
+      if (prng_hash && !hash_run) begin
+        $display("BENCH FAIL: %s holds hash masks, but %s is not a hash run", stim_path, test_name);
+        $finish;
+      end
+      if (hash_run && !prng_hash) begin
+        $display("BENCH FAIL: %s holds no hash masks", stim_path);
+        $finish;
+      end
     end else begin
       file = $fopen(expect_path, "r");
       if (file == 0) begin
@@ -1059,8 +1122,15 @@
     repeat (16) @(negedge clk);
     rst_n = 1'b1;
 
-    // Apply the shift of a PRNG run before its first half beat
+    // Apply the shift of a PRNG run before its first half beat, with mode and masks in a hash run
     if (prng_mode) begin
+      if (prng_hash) begin
+        $display("hash masks %08h %08h %08h %08h", prng_masks[0], prng_masks[1], prng_masks[2], prng_masks[3]);
+        ring_cmd_q.push_back('{op: OP_RING_WRITE, a: 8'h00, b: REG_MODE, c: 8'h00, d: 32'h1});
+        for (int index = 0; index < 4; index++) begin
+          ring_cmd_q.push_back('{op: OP_RING_WRITE, a: 8'h00, b: REG_MASK0 + 8'(index), c: 8'h00, d: prng_masks[index]});
+        end
+      end
       ring_cmd_q.push_back('{op: OP_APPLY, a: 8'h00, b: 8'h00, c: 8'h00, d: prng_words[8]});
       applies_issued++;
     end
--- a/tb/bimini_spu_tb.sv
+++ b/tb/bimini_spu_tb.sv
@@ -26,6 +26,7 @@
   localparam logic [7:0] OP_APPLY_RESET = 8'h13;
   localparam logic [7:0] OP_COVER = 8'h14;
   localparam logic [7:0] OP_APPLY_HELD = 8'h15;
+  localparam logic [7:0] OP_REFUSED_WRITE = 8'h16;
 
   localparam logic [7:0] EXP_END = 8'h00;
   localparam logic [7:0] EXP_LINE = 8'h01;
@@ -57,12 +58,22 @@
   localparam logic [7:0] REG_SCRATCH = 8'h02;
   localparam logic [31:0] IDENT = 32'h4253_5055;
 
+  // final revision lane registers
+  localparam logic [7:0] REG_MODE = 8'h01;
+  localparam logic [7:0] REG_MASK0 = 8'h08;
+  localparam logic [7:0] REG_MASK3 = 8'h0B;
+
   localparam int STIM_BITS = 640;
   localparam int EXP_BITS = 576;
   localparam int STIM_DEPTH = 2048;
   localparam int EXP_DEPTH = 4096;
   localparam int PRNG_WORDS = 64;
   localparam logic [31:0] PRNG_FORMAT = 32'h5052_4E47;
+
+  // A hash PRNG run sets bit 0 of this word and gives two sets of four masks in
+  // the words after it: the workload loads the first into the even lanes and the
+  // second into the odd ones, and the boundary run alternates them with radix mode
+  localparam int PRNG_HASH = 48;
   localparam int MAX_CYCLES = 20000;
   localparam int FAIL_LIMIT = 20;
 
@@ -247,6 +258,10 @@
   string test_name;
   string case_name;
   string fault_name = "";
+  string case_directory;
+  logic hash_run = 1'b0;
+  logic prng_hash = 1'b0;
+  logic [31:0] hash_masks [2][4];
   int lines_taken = 0;
   int seed = 1;
   logic trace = 1'b0;
@@ -297,7 +312,13 @@
   // Boundary run state
   logic boundary_mode = 1'b0;
   logic boundary_built [4];
-  int boundary_shift [2];
+
+  // In the hash boundary run a field is a number that names a configuration:
+  // 0 radix mode, 1 and 2 hash mode with the first or second set of masks
+  logic boundary_hash = 1'b0;
+  int boundary_fields = 2;
+  int boundary_shift [3];
+  logic boundary_written = 1'b0;
   logic [71:0] sent_q [8][$];
   int pass_start [4][$];
   logic pass_open [4];
@@ -516,6 +537,13 @@
     build_line[lane][dest] = '0;
   endtask
 
+  // ID bit n is the parity of the key under mask n
+  function automatic int hash_dest(input int set, input logic [31:0] key);
+    int dest = 0;
+    for (int index = 0; index < 4; index++) dest |= int'(^(key & hash_masks[set][index])) << index;
+    return dest;
+  endfunction
+
   task automatic form_beat(input int stream, input logic [511:0] tdata, input logic [63:0] tkeep, input logic tlast);
     int count = 0;
     int lane;
@@ -525,7 +553,8 @@
     for (int slot = 0; slot < count; slot++) begin
       lane = 2 * stream + slot / 4;
       tuple = tdata[64*slot +: 64];
-      dest = int'((tuple[63:32] >> lane_shift[lane]) & 32'hF);
+      if (prng_hash) dest = hash_dest(lane % 2, tuple[63:32]);
+      else dest = int'((tuple[63:32] >> lane_shift[lane]) & 32'hF);
       build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
       build_line[lane][dest].count++;
       tuples_formed[lane]++;
@@ -804,8 +833,8 @@
             stream_q[record[9:8]].push_back(pointer);
             pointer++;
           end
-          OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST: begin
-            if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST) applies_issued++;
+          OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST, OP_REFUSED_WRITE: begin
+            if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST || record[7:0] == OP_REFUSED_WRITE) applies_issued++;
             queue_ring(record[7:0], record[63:0]);
             pointer++;
           end
@@ -974,6 +1003,9 @@
               for (int stream = 0; stream < 4; stream++) s_tvalid[stream] = 1'b0;
               wait_left = int'(record[63:32]);
               $display("core reset at cycle %0d for %0d cycles", cycle, wait_left);
+
+              // Show that a core reset which also clears the ring registers is seen
+              if (fault_name == "ring_with_core") ring_rst_n = 1'b0;
               blocked = 1'b1;
             end else if (wait_left > 1) begin
               wait_left--;
@@ -983,6 +1015,7 @@
               wait_left = -1;
               core_reset_active = 1'b0;
               rst_n = 1'b1;
+              if (fault_name == "ring_with_core") ring_rst_n = 1'b1;
               for (int stream = 0; stream < 4; stream++) begin
                 if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in the first cycle after rst_n rose", stream));
               end
@@ -1163,6 +1196,8 @@
   task automatic ring_execute(input ring_cmd_t command);
     logic bcast;
     logic [3:0] hop;
+    logic [31:0] value;
+    logic [2:0] expected_op;
     bcast = command.a == BROADCAST;
     hop = bcast ? HOP_TAKEN : command.a[3:0] + 4'd1;
     case (command.op)
@@ -1183,10 +1218,17 @@
         end
       end
       OP_RING_WRITE: begin
-        if (command.a == BROADCAST) ring_write(1'b1, HOP_TAKEN, command.b, command.d);
-        else ring_write(1'b0, command.a[3:0], command.b, command.d);
+        value = command.d;
+
+        // Show that a mask written with a wrong bit is seen
+        if (fault_name == "mask_bit" && command.b >= REG_MASK0 && command.b <= REG_MASK3) value[0] = ~value[0];
+        if (command.a == BROADCAST) ring_write(1'b1, HOP_TAKEN, command.b, value);
+        else ring_write(1'b0, command.a[3:0], command.b, value);
+      end
+      OP_RING_READ: begin
+        if (command.a == BROADCAST) ring_read(1'b1, HOP_TAKEN, command.b, command.d);
+        else ring_read(1'b0, command.a[3:0], command.b, command.d);
       end
-      OP_RING_READ: ring_read(1'b0, command.a[3:0], command.b, command.d);
       OP_RING_RESET: begin
         // Reset in the middle of a frame, which must then be lost
         for (int index = 0; index < 3; index++) begin
@@ -1201,13 +1243,29 @@
         ring_mask_q.delete();
         ring_sent_q.delete();
         $display("ring reset at ring cycle %0d for %0d cycles", ring_edges, command.d);
+
+        // Show that a ring reset which also resets the core is seen
+        if (fault_name == "core_with_ring") rst_n = 1'b0;
         repeat (command.d) @(negedge ring_clk);
+        if (fault_name == "core_with_ring") rst_n = 1'b1;
 
         // The next command's first byte is offered in the first cycle after the release
         ring_rst_n = 1'b1;
         ring_first_byte = 1'b1;
       end
       OP_RING_SELFTEST: ring_selftest(command.d, 32'(command.c));
+      OP_REFUSED_WRITE: begin
+        // Hold the core clock, so that the apply is still in progress when the write arrives
+        ring_drain();
+        clk_hold = 1'b1;
+        ring_apply(bcast, hop);
+        expected_op = fault_name == "unrefused" ? RING_WRITE : RING_REFUSED;
+        ring_send(frame(bcast, hop, RING_WRITE, command.b, command.d),
+                  frame(bcast, hop_after(bcast, hop), expected_op, command.b, command.d), 0);
+        ring_drain();
+        clk_hold = 1'b0;
+        ring_wait_apply(bcast, hop, 1'b1);
+      end
       OP_APPLY_HELD: begin
         clk_hold = 1'b1;
         repeat (2) @(negedge ring_clk);
@@ -1304,6 +1362,10 @@
   task automatic boundary_setup();
     boundary_shift[0] = int'(prng_words[4]);
     boundary_shift[1] = int'(prng_words[5]);
+    if (boundary_hash) begin
+      boundary_fields = 3;
+      for (int field = 0; field < 3; field++) boundary_shift[field] = field;
+    end
     for (int stream = 0; stream < 4; stream++) begin
       prng_state[stream] = (prng_words[1] * 32'h9E37_79B9) + (32'(stream) * 32'h85EB_CA6B) + 32'h1;
       if (prng_state[stream] == 32'h0) prng_state[stream] = 32'h1;
@@ -1345,7 +1407,8 @@
       int lane = 2 * stream + slot / 4;
       prng_state[stream] = xorshift(prng_state[stream]);
       key = prng_state[stream];
-      if (((key >> boundary_shift[0]) & 32'hF) == ((key >> boundary_shift[1]) & 32'hF)) key ^= 32'h1 << boundary_shift[1];
+      if (boundary_hash) key = boundary_spread(key);
+      else if (((key >> boundary_shift[0]) & 32'hF) == ((key >> boundary_shift[1]) & 32'hF)) key ^= 32'h1 << boundary_shift[1];
       s_tdata[stream][64*slot +: 64] = {key, 3'(lane), 29'(serial[lane])};
       serial[lane]++;
     end
@@ -1375,11 +1438,43 @@
     end
   endtask
 
+  // ID of a key under a field
+  function automatic int field_dest(input int field, input logic [31:0] key);
+    if (!boundary_hash) return int'((key >> field) & 32'hF);
+    if (field == 0) return int'((key >> prng_words[4]) & 32'hF);
+    return hash_dest(field - 1, key);
+  endfunction
+
+  // Step a key on until its three fields give three different IDs
+  function automatic logic [31:0] boundary_spread(input logic [31:0] key);
+    for (int tries = 0; tries < 64; tries++) begin
+      if (field_dest(0, key) != field_dest(1, key) && field_dest(0, key) != field_dest(2, key)
+          && field_dest(1, key) != field_dest(2, key)) begin
+        return key;
+      end
+      key = xorshift(key);
+    end
+    fail($sformatf("no key with three different IDs after %08h", key));
+    return key;
+  endfunction
+
   // The field whose ID of the line's first tuple is the line's TDEST
   function automatic int boundary_field(input logic [3:0] tdest, input logic [63:0] tuple);
     logic [31:0] key = tuple[63:32];
     logic old_fits = 4'((key >> boundary_shift[0]) & 32'hF) == tdest;
     logic new_fits = 4'((key >> boundary_shift[1]) & 32'hF) == tdest;
+    int fits = 0;
+    int found = 0;
+    if (boundary_hash) begin
+      for (int field = 0; field < boundary_fields; field++) begin
+        if (4'(field_dest(field, key)) == tdest) begin
+          fits++;
+          found = field;
+        end
+      end
+      if (fits != 1) fail($sformatf("line of dest %0d with key %08h fits %0d fields", tdest, key, fits));
+      return found;
+    end
     if (old_fits == new_fits) begin
       fail($sformatf("line of dest %0d with key %08h fits %0s field", tdest, key, old_fits ? "either" : "neither"));
     end
@@ -1395,7 +1490,7 @@
     for (int lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
       while (sent_q[lane].size() != 0 && sent_q[lane][0][71:64] == 8'(pass)) begin
         tuple = sent_q[lane].pop_front()[63:0];
-        dest = int'((tuple[63:32] >> shift) & 32'hF);
+        dest = field_dest(shift, tuple[63:32]);
         build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
         build_line[lane][dest].count++;
         if (build_line[lane][dest].count == 4'd8) boundary_line(lane, dest, pass);
@@ -1459,13 +1554,35 @@
     return_cycle.push_back(rx_header_cycle + (fault_name == "late_return" ? 200 : 0));
     return_shift.push_back(apply_in_flight_shift);
     apply_in_flight = 1'b0;
-    $display("apply %0d of shift %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    if (boundary_hash) begin
+      $display("apply %0d of field %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    end else begin
+      $display("apply %0d of shift %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    end
   endtask
 
-  // Apply the other field a swept number of cycles after a pass end of one stream
+  // Write the registers that the next hash field changes: mode and masks of every lane
+  task automatic boundary_write(input int field);
+    if (field != 2) ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MODE, c: 8'h00, d: 32'(field != 0)});
+    if (field != 0) begin
+      for (int index = 0; index < 4; index++) begin
+        ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MASK0 + 8'(index), c: 8'h00,
+                               d: hash_masks[field - 1][index]});
+      end
+    end
+  endtask
+
+  // Apply the other field a swept number of cycles after a pass end of one stream.
+  // A hash field's writes go first, and a pass end that falls while they are on
+  // the ring does not count, so the apply keeps its swept distance.
   task automatic boundary_schedule();
     case (apply_state)
       0: begin
+        if (boundary_hash && !boundary_written) begin
+          boundary_write(boundary_shift[(apply_index + 1) % boundary_fields]);
+          boundary_written = 1'b1;
+        end
+        if (boundary_hash && !ring_idle()) apply_trigger = 1'b0;
         if (apply_trigger) begin
           apply_wait = int'(prng_words[8 + apply_index]);
           apply_state = 1;
@@ -1475,8 +1592,8 @@
         if (apply_wait > 0) begin
           apply_wait--;
         end else begin
-          ring_cmd_q.push_back('{op: OP_APPLY, a: BROADCAST, b: 8'h00, c: 8'h00,
-                                 d: 32'(boundary_shift[(apply_index + 1) % 2])});
+          ring_cmd_q.push_back('{op: OP_APPLY, a: BROADCAST, b: boundary_hash ? APPLY_ONLY : 8'h00, c: 8'h00,
+                                 d: 32'(boundary_shift[(apply_index + 1) % boundary_fields])});
           applies_issued++;
           apply_state = 2;
         end
@@ -1486,6 +1603,7 @@
           apply_index++;
           apply_trigger = 1'b0;
           apply_state = 0;
+          boundary_written = 1'b0;
           if (apply_index >= int'(prng_words[2])) boundary_done = 1'b1;
         end
       end
@@ -1517,6 +1635,20 @@
       command = '{op: OP_RING_WRITE, a: 8'(lane + 1), b: 8'h00, c: 8'h00, d: prng_words[8 + lane]};
       ring_cmd_q.push_back(command);
     end
+
+    // Hash mode in every lane, the first masks broadcast and the second written to the odd lanes
+    if (prng_hash) begin
+      ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MODE, c: 8'h00, d: 32'h1});
+      for (int index = 0; index < 4; index++) begin
+        ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MASK0 + 8'(index), c: 8'h00, d: hash_masks[0][index]});
+      end
+      for (int lane = 1; lane < 8; lane += 2) begin
+        for (int index = 0; index < 4; index++) begin
+          ring_cmd_q.push_back('{op: OP_RING_WRITE, a: 8'(lane + 1), b: REG_MASK0 + 8'(index), c: 8'h00,
+                                 d: hash_masks[1][index]});
+        end
+      end
+    end
     ring_cmd_q.push_back('{op: OP_APPLY, a: BROADCAST, b: APPLY_ONLY, c: 8'h00, d: 32'h0});
     applies_issued++;
     for (int stream = 0; stream < 4; stream++) begin
@@ -1555,7 +1687,7 @@
       end
     end
     $display("line digests of all lanes compared with the model");
-    if (test_name != "workload") return;
+    if (test_name != "workload" && test_name != "hash_workload") return;
 
     if (window_starved != 0) fail($sformatf("the streams ran dry for %0d stream cycles inside the window", window_starved));
     for (int lane = 1; lane < 8; lane++) begin
@@ -1583,9 +1715,14 @@
     if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     if (random_state == 32'h0) random_state = 32'h1;
-    boundary_mode = test_name == "boundary";
-    prng_mode = test_name == "workload" || test_name == "backpressure" || boundary_mode;
-    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
+    boundary_hash = test_name == "hash_boundary";
+    boundary_mode = test_name == "boundary" || boundary_hash;
+    prng_mode = test_name == "workload" || test_name == "backpressure" || test_name == "hash_workload" || boundary_mode;
+    case_name = test_name == "random" || test_name == "hash_random" ? $sformatf("%s_s%0d", test_name, seed) : test_name;
+
+    // The hash runs' vectors stand beside their generator
+    hash_run = test_name.len() > 5 && test_name.substr(0, 4) == "hash_";
+    case_directory = hash_run ? "eco/hash/cases/" : "tests/cases/";
     $display("top test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     for (int stream = 0; stream < 4; stream++) begin
@@ -1614,7 +1751,7 @@
     end
 
     // Fail when the vectors are missing
-    path = prng_mode ? {"tests/cases/top_", case_name, ".prm.hex"} : {"tests/cases/top_", case_name, ".stim.hex"};
+    path = {case_directory, "top_", case_name, prng_mode ? ".prm.hex" : ".stim.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("BENCH FAIL: no vectors %s for test '%s'", path, test_name);
@@ -1627,9 +1764,20 @@
         $display("BENCH FAIL: %s is not a parameter file", path);
         $finish;
       end
+      prng_hash = prng_words[PRNG_HASH][0];
+      for (int index = 0; index < 8; index++) hash_masks[index / 4][index % 4] = prng_words[PRNG_HASH + 1 + index];
+      if (prng_hash != hash_run) begin
+        $display("BENCH FAIL: %s %s hash masks for test '%s'", path, prng_hash ? "holds" : "holds no", test_name);
+        $finish;
+      end
+      if (prng_hash) begin
+        $display("hash masks %08h %08h %08h %08h and %08h %08h %08h %08h",
+                 hash_masks[0][0], hash_masks[0][1], hash_masks[0][2], hash_masks[0][3],
+                 hash_masks[1][0], hash_masks[1][1], hash_masks[1][2], hash_masks[1][3]);
+      end
     end else begin
       $readmemh(path, stim);
-      path = {"tests/cases/top_", case_name, ".exp.hex"};
+      path = {case_directory, "top_", case_name, ".exp.hex"};
       file = $fopen(path, "r");
       if (file == 0) begin
         $display("BENCH FAIL: no vectors %s", path);
