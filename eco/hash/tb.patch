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
@@ -945,12 +978,34 @@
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
+        // Note the register's value, whatever it is
+        ring_send(frame(bcast, hop, RING_READ, command.b, READ_FILL),
+                  frame(bcast, hop_after(bcast, hop), RING_READ, command.b, 32'h0), 0, {32'h0, 16'hFFFF});
+        ring_drain();
+        value = ring_last_frame[47:16];
+
+        // Hold the core clock, so that the apply is still in progress when the write and the read arrive
+        clk_hold = 1'b1;
+        ring_apply(bcast, hop);
+        expected_op = fault_name == "unrefused" ? RING_WRITE : RING_REFUSED;
+        ring_send(frame(bcast, hop, RING_WRITE, command.b, command.d),
+                  frame(bcast, hop_after(bcast, hop), expected_op, command.b, command.d), 0);
+        ring_read(bcast, hop, command.b, value);
+        ring_drain();
+        clk_hold = 1'b0;
+        ring_wait_apply(bcast, hop, 1'b1);
+      end
       default: fail($sformatf("unknown ring command %02h", command.op));
     endcase
   endtask
@@ -1021,10 +1076,14 @@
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
 
@@ -1043,6 +1102,16 @@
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
@@ -1059,8 +1128,15 @@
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
@@ -26,6 +26,10 @@
   localparam logic [7:0] OP_APPLY_RESET = 8'h13;
   localparam logic [7:0] OP_COVER = 8'h14;
   localparam logic [7:0] OP_APPLY_HELD = 8'h15;
+  localparam logic [7:0] OP_REFUSED_WRITE = 8'h16;
+  localparam logic [7:0] OP_WAIT_LINE = 8'h17;
+  localparam logic [7:0] OP_APPLY_RING_RESET = 8'h18;
+  localparam logic [7:0] OP_PENDING_SCAN = 8'h19;
 
   localparam logic [7:0] EXP_END = 8'h00;
   localparam logic [7:0] EXP_LINE = 8'h01;
@@ -39,6 +43,7 @@
   // events that a run can require a count of
   localparam int COVER_READY_FALL = 0;
   localparam int COVER_SAME_LANE = 1;
+  localparam int COVER_PENDING_SPLIT = 2;
 
   localparam logic [7:0] BROADCAST = 8'hFF;
   localparam logic [7:0] APPLY_ONLY = 8'h01;
@@ -57,13 +62,32 @@
   localparam logic [7:0] REG_SCRATCH = 8'h02;
   localparam logic [31:0] IDENT = 32'h4253_5055;
 
+  // final revision lane registers
+  localparam logic [7:0] REG_MODE = 8'h01;
+  localparam logic [7:0] REG_LANE_STATUS = 8'h02;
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
+  // A hash PRNG run sets bit 0 of this word and gives three sets of four masks
+  // in the words after it: the workload loads the first into the even lanes and
+  // the second into the odd ones, and the apply run takes turns with all three
+  // and radix mode
+  localparam int PRNG_HASH = 48;
+  localparam int MASK_SETS = 3;
+
+  // A PENDING scan records the lanes' flags, compares them with the record, or expects them all clear
+  localparam logic [7:0] SCAN_RECORD = 8'h00;
+  localparam logic [7:0] SCAN_SAME = 8'h01;
+  localparam logic [7:0] SCAN_CLEAR = 8'h02;
   localparam int MAX_CYCLES = 20000;
+  localparam int HASH_MAX_CYCLES = 40000;
   localparam int FAIL_LIMIT = 20;
 
   // An apply has finished once a write to this unused address is no longer refused
@@ -247,6 +271,11 @@
   string test_name;
   string case_name;
   string fault_name = "";
+  string case_directory;
+  logic hash_run = 1'b0;
+  logic prng_hash = 1'b0;
+  logic [31:0] hash_masks [MASK_SETS][4];
+  logic [7:0] pending_seen = '0;
   int lines_taken = 0;
   int seed = 1;
   logic trace = 1'b0;
@@ -275,12 +304,15 @@
   int beats_sent = 0;
   logic show_tails = 1'b0;
   int last_line_cycle [8];
+  int latest_line_pass [8];
 
   ring_cmd_t ring_cmd_q [$];
   logic ring_busy = 1'b0;
   logic [47:0] ring_expect_q [$];
   logic [47:0] ring_mask_q [$];
   logic [47:0] ring_last_frame = '0;
+  logic [47:0] ring_received_q [$];
+  logic scan_active = 1'b0;
   int ring_sent_q [$];
   int ring_latency = -1;
   logic ring_first_byte = 1'b0;
@@ -290,14 +322,20 @@
   int apply_frames = 0;
   int apply_frame_cycle = 0;
   int apply_edge = 0;
-  int cover_count [2];
+  int cover_count [3];
 
   logic [31:0] random_state = 32'h1234_5678;
 
   // Boundary run state
   logic boundary_mode = 1'b0;
   logic boundary_built [4];
-  int boundary_shift [2];
+
+  // In the hash apply run a field is a number that names a configuration:
+  // 0 radix mode, 1 to 3 hash mode with the first to third set of masks
+  logic boundary_hash = 1'b0;
+  int boundary_fields = 2;
+  int boundary_shift [4];
+  logic boundary_written = 1'b0;
   logic [71:0] sent_q [8][$];
   int pass_start [4][$];
   logic pass_open [4];
@@ -349,6 +387,7 @@
       out_pass[stream] = 0;
       tail_both_q[stream].delete();
     end
+    for (int lane = 0; lane < 8; lane++) latest_line_pass[lane] = -1;
     if (prng_mode) return;
     for (int index = 0; index < EXP_DEPTH; index++) begin
       record = expect_mem[index];
@@ -437,6 +476,7 @@
                        stream, lane, tdest, count, tdata[31:0]));
       end else begin
         expected = expect_q[lane][tdest].pop_front();
+        latest_line_pass[lane] = int'(expected.pass);
         if (expected.pass != 8'(out_pass[stream])) begin
           fail($sformatf("stream %0d: line of pass %0d (lane %0d dest %0d row %08h) sent before TLAST of pass %0d",
                          stream, expected.pass, lane, tdest, expected.data[31:0], out_pass[stream]));
@@ -516,6 +556,13 @@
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
@@ -525,7 +572,8 @@
     for (int slot = 0; slot < count; slot++) begin
       lane = 2 * stream + slot / 4;
       tuple = tdata[64*slot +: 64];
-      dest = int'((tuple[63:32] >> lane_shift[lane]) & 32'hF);
+      if (prng_hash) dest = hash_dest(lane % 2, tuple[63:32]);
+      else dest = int'((tuple[63:32] >> lane_shift[lane]) & 32'hF);
       build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
       build_line[lane][dest].count++;
       tuples_formed[lane]++;
@@ -804,8 +852,9 @@
             stream_q[record[9:8]].push_back(pointer);
             pointer++;
           end
-          OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST: begin
-            if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST) applies_issued++;
+          OP_APPLY, OP_RING_READ, OP_RING_WRITE, OP_RING_RESET, OP_RING_SELFTEST, OP_REFUSED_WRITE, OP_APPLY_RING_RESET,
+          OP_PENDING_SCAN: begin
+            if (record[7:0] == OP_APPLY || record[7:0] == OP_RING_SELFTEST || record[7:0] == OP_REFUSED_WRITE) applies_issued++;
             queue_ring(record[7:0], record[63:0]);
             pointer++;
           end
@@ -825,6 +874,10 @@
             if (out_pass[record[17:16]] > int'(record[15:8])) pointer++;
             else blocked = 1'b1;
           end
+          OP_WAIT_LINE: begin
+            if (latest_line_pass[record[10:8]] >= int'(record[23:16])) pointer++;
+            else blocked = 1'b1;
+          end
           OP_IDLE: begin
             if (wait_left < 0) wait_left = int'(record[63:32]);
             if (wait_left == 0) begin
@@ -974,6 +1027,9 @@
               for (int stream = 0; stream < 4; stream++) s_tvalid[stream] = 1'b0;
               wait_left = int'(record[63:32]);
               $display("core reset at cycle %0d for %0d cycles", cycle, wait_left);
+
+              // Show that a core reset which also clears the ring registers is seen
+              if (fault_name == "ring_with_core") ring_rst_n = 1'b0;
               blocked = 1'b1;
             end else if (wait_left > 1) begin
               wait_left--;
@@ -983,6 +1039,7 @@
               wait_left = -1;
               core_reset_active = 1'b0;
               rst_n = 1'b1;
+              if (fault_name == "ring_with_core") ring_rst_n = 1'b1;
               for (int stream = 0; stream < 4; stream++) begin
                 if (s_tready[stream]) fail($sformatf("s%0d_axis_tready high in the first cycle after rst_n rose", stream));
               end
@@ -1163,6 +1220,10 @@
   task automatic ring_execute(input ring_cmd_t command);
     logic bcast;
     logic [3:0] hop;
+    logic [31:0] value;
+    logic [2:0] expected_op;
+    logic [47:0] sent;
+    logic [7:0] flags;
     bcast = command.a == BROADCAST;
     hop = bcast ? HOP_TAKEN : command.a[3:0] + 4'd1;
     case (command.op)
@@ -1183,10 +1244,17 @@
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
@@ -1201,13 +1269,85 @@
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
+      OP_APPLY_RING_RESET: begin
+        // Send a broadcast apply and reset the ring a set number of ring cycles after its header went in
+        sent = frame(1'b1, HOP_TAKEN, RING_APPLY, 8'h00, 32'h0);
+        for (int index = 0; index < int'(command.d); index++) begin
+          ring_in_valid = index < 6;
+          ring_in_data = index < 6 ? sent[8*index +: 8] : 8'h00;
+          while (index < 6 && !ring_in_ready) @(negedge ring_clk);
+          @(negedge ring_clk);
+        end
+        ring_in_valid = 1'b0;
+        ring_in_data = 8'h00;
+        ring_rst_n = 1'b0;
+        ring_expect_q.delete();
+        ring_mask_q.delete();
+        ring_sent_q.delete();
+        $display("ring reset %0d ring cycles after a broadcast apply's header went in", command.d);
+        repeat (8) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        ring_first_byte = 1'b1;
+      end
+      OP_PENDING_SCAN: begin
+        // Read PENDING of every lane, whatever it is, then judge the flags together. Wait
+        // first, since a flag takes up to three ring cycles to cross after a ring reset.
+        ring_drain();
+        repeat (8) @(negedge ring_clk);
+        ring_first_byte = 1'b0;
+        ring_received_q.delete();
+        scan_active = 1'b1;
+        for (int lane = 0; lane < 8; lane++) begin
+          ring_send(frame(1'b0, 4'(lane + 1), RING_READ, REG_LANE_STATUS, READ_FILL),
+                    frame(1'b0, HOP_TAKEN, RING_READ, REG_LANE_STATUS, 32'h0), 0, {31'h7FFF_FFFF, 17'h0_FFFF});
+        end
+        ring_drain();
+        scan_active = 1'b0;
+        for (int lane = 0; lane < 8; lane++) flags[lane] = lane < ring_received_q.size() && ring_received_q[lane][16];
+        $display("PENDING of lanes 7 to 0: %08b", flags);
+        case (command.b)
+          SCAN_RECORD: begin
+            // The frame reaches the lanes in ring order, so the lanes that captured it come first
+            pending_seen = flags;
+
+            // Show that expecting a ring reset to drop every capture is seen
+            if (fault_name == "pending_dropped") pending_seen = 8'h00;
+            if ((flags & (flags + 8'h1)) != 8'h00) fail($sformatf("PENDING %08b: a lane captured ahead of one that the frame reached first", flags));
+            if (flags != 8'h00 && flags != 8'hFF) cover_count[COVER_PENDING_SPLIT]++;
+          end
+          SCAN_SAME: if (flags != pending_seen) fail($sformatf("PENDING %08b, earlier %08b", flags, pending_seen));
+          default: if (flags != 8'h00) fail($sformatf("PENDING %08b after every lane's marked pass", flags));
+        endcase
+      end
+      OP_REFUSED_WRITE: begin
+        // Note the register's value, whatever it is
+        ring_send(frame(bcast, hop, RING_READ, command.b, READ_FILL),
+                  frame(bcast, hop_after(bcast, hop), RING_READ, command.b, 32'h0), 0, {32'h0, 16'hFFFF});
+        ring_drain();
+        value = ring_last_frame[47:16];
+
+        // Hold the core clock, so that the apply is still in progress when the write and the read arrive
+        clk_hold = 1'b1;
+        ring_apply(bcast, hop);
+        expected_op = fault_name == "unrefused" ? RING_WRITE : RING_REFUSED;
+        ring_send(frame(bcast, hop, RING_WRITE, command.b, command.d),
+                  frame(bcast, hop_after(bcast, hop), expected_op, command.b, command.d), 0);
+        ring_read(bcast, hop, command.b, value);
+        ring_drain();
+        clk_hold = 1'b0;
+        ring_wait_apply(bcast, hop, 1'b1);
+      end
       OP_APPLY_HELD: begin
         clk_hold = 1'b1;
         repeat (2) @(negedge ring_clk);
@@ -1261,6 +1401,7 @@
     mask = ring_mask_q.pop_front();
     sent = ring_sent_q.pop_front();
     ring_last_frame = received;
+    if (scan_active) ring_received_q.push_back(received);
     if ((received & mask) != (expected & mask)) fail($sformatf("ring frame %012h, expected %012h", received, expected));
     if (ring_latency < 0) begin
       ring_latency = stamp - sent;
@@ -1304,6 +1445,10 @@
   task automatic boundary_setup();
     boundary_shift[0] = int'(prng_words[4]);
     boundary_shift[1] = int'(prng_words[5]);
+    if (boundary_hash) begin
+      boundary_fields = 4;
+      for (int field = 0; field < 4; field++) boundary_shift[field] = field;
+    end
     for (int stream = 0; stream < 4; stream++) begin
       prng_state[stream] = (prng_words[1] * 32'h9E37_79B9) + (32'(stream) * 32'h85EB_CA6B) + 32'h1;
       if (prng_state[stream] == 32'h0) prng_state[stream] = 32'h1;
@@ -1345,7 +1490,8 @@
       int lane = 2 * stream + slot / 4;
       prng_state[stream] = xorshift(prng_state[stream]);
       key = prng_state[stream];
-      if (((key >> boundary_shift[0]) & 32'hF) == ((key >> boundary_shift[1]) & 32'hF)) key ^= 32'h1 << boundary_shift[1];
+      if (boundary_hash) key = boundary_spread(key);
+      else if (((key >> boundary_shift[0]) & 32'hF) == ((key >> boundary_shift[1]) & 32'hF)) key ^= 32'h1 << boundary_shift[1];
       s_tdata[stream][64*slot +: 64] = {key, 3'(lane), 29'(serial[lane])};
       serial[lane]++;
     end
@@ -1375,11 +1521,47 @@
     end
   endtask
 
+  // ID of a key under a field
+  function automatic int field_dest(input int field, input logic [31:0] key);
+    if (!boundary_hash) return int'((key >> field) & 32'hF);
+    if (field == 0) return int'((key >> prng_words[4]) & 32'hF);
+    return hash_dest(field - 1, key);
+  endfunction
+
+  // Step a key on until its fields give as many different IDs
+  function automatic logic [31:0] boundary_spread(input logic [31:0] key);
+    logic apart;
+    for (int tries = 0; tries < 64; tries++) begin
+      apart = 1'b1;
+      for (int first = 0; first < boundary_fields; first++) begin
+        for (int second = first + 1; second < boundary_fields; second++) begin
+          if (field_dest(first, key) == field_dest(second, key)) apart = 1'b0;
+        end
+      end
+      if (apart) return key;
+      key = xorshift(key);
+    end
+    fail($sformatf("no key with %0d different IDs after %08h", boundary_fields, key));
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
@@ -1395,7 +1577,7 @@
     for (int lane = 2 * stream; lane < 2 * stream + 2; lane++) begin
       while (sent_q[lane].size() != 0 && sent_q[lane][0][71:64] == 8'(pass)) begin
         tuple = sent_q[lane].pop_front()[63:0];
-        dest = int'((tuple[63:32] >> shift) & 32'hF);
+        dest = field_dest(shift, tuple[63:32]);
         build_line[lane][dest].data[64*int'(build_line[lane][dest].count) +: 64] = tuple;
         build_line[lane][dest].count++;
         if (build_line[lane][dest].count == 4'd8) boundary_line(lane, dest, pass);
@@ -1459,13 +1641,35 @@
     return_cycle.push_back(rx_header_cycle + (fault_name == "late_return" ? 200 : 0));
     return_shift.push_back(apply_in_flight_shift);
     apply_in_flight = 1'b0;
-    $display("apply %0d of shift %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    if (boundary_hash) begin
+      $display("apply %0d of field %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    end else begin
+      $display("apply %0d of shift %0d back on ring_out at cycle %0d", return_cycle.size() - 1, apply_in_flight_shift, rx_header_cycle);
+    end
+  endtask
+
+  // Write the registers that the next hash field changes: mode and masks of every lane
+  task automatic boundary_write(input int field);
+    if (field <= 1) ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MODE, c: 8'h00, d: 32'(field != 0)});
+    if (field != 0) begin
+      for (int index = 0; index < 4; index++) begin
+        ring_cmd_q.push_back('{op: OP_RING_WRITE, a: BROADCAST, b: REG_MASK0 + 8'(index), c: 8'h00,
+                               d: hash_masks[field - 1][index]});
+      end
+    end
   endtask
 
-  // Apply the other field a swept number of cycles after a pass end of one stream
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
@@ -1475,8 +1679,8 @@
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
@@ -1486,6 +1690,7 @@
           apply_index++;
           apply_trigger = 1'b0;
           apply_state = 0;
+          boundary_written = 1'b0;
           if (apply_index >= int'(prng_words[2])) boundary_done = 1'b1;
         end
       end
@@ -1517,6 +1722,20 @@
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
@@ -1555,7 +1774,7 @@
       end
     end
     $display("line digests of all lanes compared with the model");
-    if (test_name != "workload") return;
+    if (test_name != "workload" && test_name != "hash_workload") return;
 
     if (window_starved != 0) fail($sformatf("the streams ran dry for %0d stream cycles inside the window", window_starved));
     for (int lane = 1; lane < 8; lane++) begin
@@ -1583,9 +1802,14 @@
     if ($value$plusargs("fault=%s", fault_name)) $display("bench fault %s injected, so the run must fail", fault_name);
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
     if (random_state == 32'h0) random_state = 32'h1;
-    boundary_mode = test_name == "boundary";
-    prng_mode = test_name == "workload" || test_name == "backpressure" || boundary_mode;
-    case_name = test_name == "random" ? $sformatf("random_s%0d", seed) : test_name;
+    boundary_hash = test_name == "hash_apply";
+    boundary_mode = test_name == "boundary" || boundary_hash;
+    prng_mode = test_name == "workload" || test_name == "backpressure" || test_name == "hash_workload" || boundary_mode;
+    case_name = test_name == "random" || test_name == "hash_random" ? $sformatf("%s_s%0d", test_name, seed) : test_name;
+
+    // The hash runs' vectors stand beside their generator
+    hash_run = test_name.len() > 5 && test_name.substr(0, 4) == "hash_";
+    case_directory = hash_run ? "eco/hash/cases/" : "tests/cases/";
     $display("top test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
 
     for (int stream = 0; stream < 4; stream++) begin
@@ -1614,7 +1838,7 @@
     end
 
     // Fail when the vectors are missing
-    path = prng_mode ? {"tests/cases/top_", case_name, ".prm.hex"} : {"tests/cases/top_", case_name, ".stim.hex"};
+    path = {case_directory, "top_", case_name, prng_mode ? ".prm.hex" : ".stim.hex"};
     file = $fopen(path, "r");
     if (file == 0) begin
       $display("BENCH FAIL: no vectors %s for test '%s'", path, test_name);
@@ -1627,9 +1851,21 @@
         $display("BENCH FAIL: %s is not a parameter file", path);
         $finish;
       end
+      prng_hash = prng_words[PRNG_HASH][0];
+      for (int index = 0; index < 4 * MASK_SETS; index++) hash_masks[index / 4][index % 4] = prng_words[PRNG_HASH + 1 + index];
+      if (prng_hash != hash_run) begin
+        $display("BENCH FAIL: %s %s hash masks for test '%s'", path, prng_hash ? "holds" : "holds no", test_name);
+        $finish;
+      end
+      if (prng_hash) begin
+        for (int set = 0; set < MASK_SETS; set++) begin
+          $display("hash masks %0d: %08h %08h %08h %08h", set,
+                   hash_masks[set][0], hash_masks[set][1], hash_masks[set][2], hash_masks[set][3]);
+        end
+      end
     end else begin
       $readmemh(path, stim);
-      path = {"tests/cases/top_", case_name, ".exp.hex"};
+      path = {case_directory, "top_", case_name, ".exp.hex"};
       file = $fopen(path, "r");
       if (file == 0) begin
         $display("BENCH FAIL: no vectors %s", path);
@@ -1666,9 +1902,9 @@
         end
       end
       if (!finished) step();
-      if (cycle > MAX_CYCLES) begin
+      if (cycle > (hash_run ? HASH_MAX_CYCLES : MAX_CYCLES)) begin
         fail($sformatf("watchdog: record %0d not done after %0d cycles, %0d lines missing",
-                       pointer, MAX_CYCLES, lines_pending()));
+                       pointer, hash_run ? HASH_MAX_CYCLES : MAX_CYCLES, lines_pending()));
         finished = 1'b1;
       end
       if (errors > FAIL_LIMIT) finished = 1'b1;
