diff --git a/rtl/id_extract.sv b/rtl/id_extract.sv
index c623b00..41828c6 100644
--- a/rtl/id_extract.sv
+++ b/rtl/id_extract.sv
@@ -12,6 +12,8 @@ module id_extract
   input  logic                              scan_en,
 
   input  logic [SHIFT_BITS-1:0]             shift,
+  input  logic                              hash_mode,
+  input  logic [ID_BITS-1:0][MASK_BITS-1:0] masks,
 
   input  logic                              batch_valid,
   input  logic [BATCH*TUPLE_BITS-1:0]       batch_data,
@@ -32,11 +34,22 @@ module id_extract
   for (genvar p = 0; p < BATCH; p++) begin : g_position
     logic [TUPLE_BITS-1:0]       tuple;
     logic [KEY_BITS+ID_BITS-1:0] key_padded;
+    logic [ID_BITS-1:0]          radix_id;
+    logic [ID_BITS-1:0]          hash_id;
+    logic [ID_BITS-1:0]          key_id;
     logic [ID_BITS-1:0]          id;
 
     assign tuple = batch_data[p*TUPLE_BITS +: TUPLE_BITS];
     assign key_padded = {{ID_BITS{1'b0}}, tuple[KEY_LSB +: KEY_BITS]};
-    assign id = (COUNT_BITS'(p) < batch_count) ? key_padded[6'(shift) +: ID_BITS] : EMPTY_ID;
+    assign radix_id = key_padded[6'(shift) +: ID_BITS];
+
+    // hash each ID bit as the parity of the masked key
+    for (genvar n = 0; n < ID_BITS; n++) begin : g_hash
+      assign hash_id[n] = ^(tuple[KEY_LSB +: KEY_BITS] & masks[n]);
+    end
+
+    assign key_id = hash_mode ? hash_id : radix_id;
+    assign id = (COUNT_BITS'(p) < batch_count) ? key_id : EMPTY_ID;
     assign tuples[p] = {id, INDEX_BITS'(p), tuple};
   end
 
diff --git a/rtl/lane_config.sv b/rtl/lane_config.sv
index 7b50359..4183a9b 100644
--- a/rtl/lane_config.sv
+++ b/rtl/lane_config.sv
@@ -3,19 +3,31 @@
 module lane_config
   import spu_pkg::*;
 (
-  input  logic                  clk,
-  input  logic                  rst_n,
+  input  logic                              clk,
+  input  logic                              rst_n,
+  input  logic                              scan_en,
 
-  input  logic                  apply_request,
-  input  logic [SHIFT_BITS-1:0] ring_shift,
-  output logic                  apply_ack,
+  input  logic                              apply_request,
+  input  logic [SHIFT_BITS-1:0]             ring_shift,
+  input  logic                              ring_mode,
+  input  logic [ID_BITS-1:0][MASK_BITS-1:0] ring_masks,
+  output logic                              apply_ack,
+  output logic                              pending,
 
-  input  logic                  batch_valid,
-  input  logic                  batch_last,
-  input  logic                  batch_apply,
-  output logic [SHIFT_BITS-1:0] shift
+  input  logic                              first_half_take,
+  input  logic                              first_half_apply,
+  input  logic                              batch_valid,
+  input  logic                              batch_last,
+  input  logic                              batch_apply,
+  output logic [SHIFT_BITS-1:0]             shift,
+  output logic                              hash_mode,
+  output logic [ID_BITS-1:0][MASK_BITS-1:0] masks
 );
 
+  localparam int CONFIG_BITS = ID_BITS * MASK_BITS;
+  localparam int GROUP_BITS = 16;
+  localparam int GROUPS = CONFIG_BITS / GROUP_BITS;
+
   // synchronize the apply request
   logic request_sync;
   logic request_seen;
@@ -37,38 +49,151 @@ module lane_config
   assign apply_ack = request_seen;
 
   // capture into the pending copy
-  logic [SHIFT_BITS-1:0] pending_shift;
-  logic [SHIFT_BITS-1:0] applied_shift;
-  logic                  pass_start;
-  logic                  take_pending;
+  logic [SHIFT_BITS-1:0]  pending_shift;
+  logic [SHIFT_BITS-1:0]  applied_shift;
+  logic                   pending_mode;
+  logic                   applied_mode;
+  logic [CONFIG_BITS-1:0] pending_masks;
+  logic [CONFIG_BITS-1:0] applied_masks;
+  logic                   pass_start;
+  logic                   take_pending;
+  logic                   commit;
 
   // ring_shift is held by the ring node from before the request rises until the
   // acknowledge falls, so it is stable whenever capture is high.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pending_shift <= '0;
+      pending_mode <= 1'b0;
     end else if (capture) begin
       pending_shift <= ring_shift;
+      pending_mode <= ring_mode;
+    end
+  end
+
+  // The mask copies have no reset, because radix mode never reads them and
+  // every way back to hash mode passes a capture that loads all of them.
+  logic pending_clk;
+
+  cg_cell u_pending_cg (
+    .clk     (clk),
+    .en      (capture),
+    .test_en (scan_en),
+    .gclk    (pending_clk)
+  );
+
+  always_ff @(posedge pending_clk) begin
+    pending_masks <= ring_masks;
+  end
+
+  // register the select of the flagged pass
+  // The select is loaded with the first half beat of a batch, with the pass
+  // start that the batch will see, so it equals pass_start & batch_apply
+  // whenever the batch is valid. Each group of muxes has its own true and
+  // inverse copy, kept apart in its own always_ff with the keep attribute,
+  // because synthesis merges flops that have the same input.
+  logic              pass_start_next;
+  logic              select_next;
+  logic              select_clk;
+  logic              config_select;
+  logic              config_select_inverse;
+  logic [GROUPS-1:0] mask_select;
+  logic [GROUPS-1:0] mask_select_inverse;
+
+  assign pass_start_next = batch_valid ? batch_last : pass_start;
+  assign select_next = first_half_apply & pass_start_next;
+
+  cg_cell u_select_cg (
+    .clk     (clk),
+    .en      (first_half_take),
+    .test_en (scan_en),
+    .gclk    (select_clk)
+  );
+
+  (* keep *)
+  always_ff @(posedge select_clk) begin
+    config_select <= select_next;
+    config_select_inverse <= !select_next;
+  end
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_select
+    logic group_select;
+    logic group_select_inverse;
+
+    (* keep *)
+    always_ff @(posedge select_clk) begin
+      group_select <= select_next;
+      group_select_inverse <= !select_next;
+    end
+
+    assign mask_select[g] = group_select;
+    assign mask_select_inverse[g] = group_select_inverse;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n & batch_valid) begin
+      assert ({mask_select, config_select} == {(GROUPS + 1){pass_start & batch_apply}})
+        else $error("lane_config: select copy differs from the flagged pass");
+      assert ({mask_select_inverse, config_select_inverse} == ~{mask_select, config_select})
+        else $error("lane_config: inverse select copy differs from its select copy");
     end
   end
 
   // apply at the first batch of a flagged pass
-  assign take_pending = pass_start & batch_apply;
+  assign take_pending = config_select;
+  assign commit = batch_valid & take_pending;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       pass_start <= 1'b1;
       applied_shift <= '0;
+      applied_mode <= 1'b0;
     end else if (batch_valid) begin
       pass_start <= batch_last;
       if (take_pending) begin
         applied_shift <= pending_shift;
+        applied_mode <= pending_mode;
       end
     end
   end
 
+  logic applied_clk;
+
+  cg_cell u_applied_cg (
+    .clk     (clk),
+    .en      (commit),
+    .test_en (scan_en),
+    .gclk    (applied_clk)
+  );
+
+  always_ff @(posedge applied_clk) begin
+    applied_masks <= pending_masks;
+  end
+
+  // flag a capture until its commit
+  // A capture on the edge of a commit keeps the flag set, since that copy is
+  // not yet committed.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      pending <= 1'b0;
+    end else if (capture) begin
+      pending <= 1'b1;
+    end else if (commit) begin
+      pending <= 1'b0;
+    end
+  end
+
   // The first batch of a flagged pass is tagged with the pending value in the
   // same cycle in which it becomes the applied one.
-  assign shift = take_pending ? pending_shift : applied_shift;
+  assign shift = (pending_shift & {SHIFT_BITS{config_select}}) | (applied_shift & {SHIFT_BITS{config_select_inverse}});
+  assign hash_mode = (pending_mode & config_select) | (applied_mode & config_select_inverse);
+
+  logic [CONFIG_BITS-1:0] selected_masks;
+
+  for (genvar g = 0; g < GROUPS; g++) begin : g_mask_group
+    assign selected_masks[g*GROUP_BITS +: GROUP_BITS] = (pending_masks[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{mask_select[g]}}) | (applied_masks[g*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{mask_select_inverse[g]}});
+  end
+
+  assign masks = selected_masks;
 
 endmodule
diff --git a/rtl/lane_input.sv b/rtl/lane_input.sv
index a7b71d9..2e74c82 100644
--- a/rtl/lane_input.sv
+++ b/rtl/lane_input.sv
@@ -18,6 +18,9 @@ module lane_input
 
   input  logic                           sched_credit,
 
+  output logic                           first_half_take,
+  output logic                           first_half_apply,
+
   output logic                           batch_valid,
   output logic [BATCH*TUPLE_BITS-1:0]    batch_data,
   output logic [$clog2(BATCH+1)-1:0]     batch_count,
@@ -228,6 +231,10 @@ module lane_input
     end
   end
 
+  // pass the first half beat's load and flag to the select of the flagged pass
+  assign first_half_take = head_take & (fill == '0);
+  assign first_half_apply = head_apply;
+
   // The batch takes the apply flag of its first half beat. The flag holds
   // through batch_valid, because the next batch's first half beat is taken
   // in that cycle at the earliest.
diff --git a/rtl/lane_ring_node.sv b/rtl/lane_ring_node.sv
index 46119cb..e5adb61 100644
--- a/rtl/lane_ring_node.sv
+++ b/rtl/lane_ring_node.sv
@@ -3,17 +3,21 @@
 module lane_ring_node
   import spu_pkg::*;
 (
-  input  logic                  ring_clk,
-  input  logic                  ring_rst_n,
-
-  input  logic                  ring_in_valid,
-  input  logic [7:0]            ring_in_data,
-  output logic                  ring_out_valid,
-  output logic [7:0]            ring_out_data,
-
-  output logic                  apply_request,
-  input  logic                  apply_ack,
-  output logic [SHIFT_BITS-1:0] shift
+  input  logic                              ring_clk,
+  input  logic                              ring_rst_n,
+  input  logic                              scan_en,
+
+  input  logic                              ring_in_valid,
+  input  logic [7:0]                        ring_in_data,
+  output logic                              ring_out_valid,
+  output logic [7:0]                        ring_out_data,
+
+  output logic                              apply_request,
+  input  logic                              apply_ack,
+  input  logic                              pending,
+  output logic [SHIFT_BITS-1:0]             shift,
+  output logic                              hash_mode,
+  output logic [ID_BITS-1:0][MASK_BITS-1:0] masks
 );
 
   // count bytes within the frame
@@ -111,6 +115,63 @@ module lane_ring_node
     end
   end
 
+  // write the MODE register
+  logic mode_write;
+
+  assign mode_write = ring_in_valid & (position == 3'd2) & frame_take & (frame_op == RING_OP_WRITE) & (frame_address == LANE_REG_MODE);
+
+  always_ff @(posedge ring_clk) begin
+    if (!ring_rst_n) begin
+      hash_mode <= 1'b0;
+    end else if (mode_write) begin
+      hash_mode <= ring_in_data[0];
+    end
+  end
+
+  // write the masks a byte at a time
+  logic       mask_frame;
+  logic [1:0] data_byte;
+
+  assign mask_frame = ring_in_valid & frame_take & (frame_op == RING_OP_WRITE) & (frame_address[7:2] == LANE_REG_MASK0[7:2]) & (position >= 3'd2);
+  assign data_byte = 2'(position - 3'd2);
+
+  for (genvar n = 0; n < ID_BITS; n++) begin : g_mask
+    for (genvar b = 0; b < MASK_BITS / 8; b++) begin : g_byte
+      logic       byte_write;
+      logic       byte_clk;
+      logic [7:0] mask_byte;
+
+      assign byte_write = mask_frame & (frame_address[1:0] == 2'(n)) & (data_byte == 2'(b));
+
+      // The gate also opens during a ring reset, so that the reset clears the byte.
+      cg_cell u_byte_cg (
+        .clk     (ring_clk),
+        .en      (byte_write | !ring_rst_n),
+        .test_en (scan_en),
+        .gclk    (byte_clk)
+      );
+
+      always_ff @(posedge byte_clk) begin
+        if (!ring_rst_n) begin
+          mask_byte <= '0;
+        end else begin
+          mask_byte <= ring_in_data;
+        end
+      end
+
+      assign masks[n][8*b +: 8] = mask_byte;
+    end
+  end
+
+  // synchronize the pending flag
+  logic pending_sync;
+
+  sync_2ff u_pending_sync (
+    .clk (ring_clk),
+    .d   (pending),
+    .q   (pending_sync)
+  );
+
   // run the four-phase apply handshake
   logic apply_start;
 
@@ -135,7 +196,24 @@ module lane_ring_node
   logic [7:0] read_byte;
 
   assign read_active = frame_take & (frame_op == RING_OP_READ) & (position >= 3'd2);
-  assign read_byte = ((position == 3'd2) & (frame_address == LANE_REG_SHIFT)) ? 8'(shift) : 8'h00;
+
+  always_comb begin
+    if (frame_address[7:2] == LANE_REG_MASK0[7:2]) begin
+      read_byte = masks[frame_address[1:0]][8*data_byte +: 8];
+    end else if (position != 3'd2) begin
+      read_byte = 8'h00;
+    end else if (frame_address == LANE_REG_SHIFT) begin
+      read_byte = 8'(shift);
+    end else if (frame_address == LANE_REG_MODE) begin
+      read_byte = 8'(hash_mode);
+    end else if (frame_address == LANE_REG_STATUS) begin
+      read_byte = 8'(pending_sync);
+    end else if (frame_address == LANE_REG_REVISION) begin
+      read_byte = LANE_REVISION;
+    end else begin
+      read_byte = 8'h00;
+    end
+  end
 
   // pass the byte on
   always_ff @(posedge ring_clk) begin
diff --git a/rtl/spu_lane.sv b/rtl/spu_lane.sv
index ed02fc4..eb78c26 100644
--- a/rtl/spu_lane.sv
+++ b/rtl/spu_lane.sv
@@ -42,20 +42,27 @@ module spu_lane
   localparam int SORT_BITS = TUPLE_BITS + ID_BITS + INDEX_BITS;
 
   // join the configuration ring
-  logic                  apply_request;
-  logic                  apply_ack;
-  logic [SHIFT_BITS-1:0] ring_shift;
+  logic                              apply_request;
+  logic                              apply_ack;
+  logic                              pending;
+  logic [SHIFT_BITS-1:0]             ring_shift;
+  logic                              ring_mode;
+  logic [ID_BITS-1:0][MASK_BITS-1:0] ring_masks;
 
   lane_ring_node u_ring_node (
     .ring_clk       (ring_clk),
     .ring_rst_n     (ring_rst_n),
+    .scan_en        (scan_en),
     .ring_in_valid  (ring_in_valid),
     .ring_in_data   (ring_in_data),
     .ring_out_valid (ring_out_valid),
     .ring_out_data  (ring_out_data),
     .apply_request  (apply_request),
     .apply_ack      (apply_ack),
-    .shift          (ring_shift)
+    .pending        (pending),
+    .shift          (ring_shift),
+    .hash_mode      (ring_mode),
+    .masks          (ring_masks)
   );
 
   // form batches
@@ -65,40 +72,54 @@ module spu_lane
   logic [COUNT_BITS-1:0]         batch_count;
   logic                          batch_last;
   logic                          batch_apply;
+  logic                          first_half_take;
+  logic                          first_half_apply;
 
   lane_input #(
     .BATCH (BATCH)
   ) u_input (
-    .clk          (clk),
-    .rst_n        (rst_n),
-    .scan_en      (scan_en),
-    .in_valid     (in_valid),
-    .in_ready     (in_ready),
-    .in_data      (in_data),
-    .in_count     (in_count),
-    .in_last      (in_last),
-    .in_apply     (in_apply),
-    .sched_credit (sched_credit),
-    .batch_valid  (batch_valid),
-    .batch_data   (batch_data),
-    .batch_count  (batch_count),
-    .batch_last   (batch_last),
-    .batch_apply  (batch_apply)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .in_valid         (in_valid),
+    .in_ready         (in_ready),
+    .in_data          (in_data),
+    .in_count         (in_count),
+    .in_last          (in_last),
+    .in_apply         (in_apply),
+    .sched_credit     (sched_credit),
+    .first_half_take  (first_half_take),
+    .first_half_apply (first_half_apply),
+    .batch_valid      (batch_valid),
+    .batch_data       (batch_data),
+    .batch_count      (batch_count),
+    .batch_last       (batch_last),
+    .batch_apply      (batch_apply)
   );
 
   // keep the core copy of the configuration
-  logic [SHIFT_BITS-1:0] shift;
+  logic [SHIFT_BITS-1:0]             shift;
+  logic                              hash_mode;
+  logic [ID_BITS-1:0][MASK_BITS-1:0] masks;
 
   lane_config u_config (
-    .clk           (clk),
-    .rst_n         (rst_n),
-    .apply_request (apply_request),
-    .ring_shift    (ring_shift),
-    .apply_ack     (apply_ack),
-    .batch_valid   (batch_valid),
-    .batch_last    (batch_last),
-    .batch_apply   (batch_apply),
-    .shift         (shift)
+    .clk              (clk),
+    .rst_n            (rst_n),
+    .scan_en          (scan_en),
+    .apply_request    (apply_request),
+    .ring_shift       (ring_shift),
+    .ring_mode        (ring_mode),
+    .ring_masks       (ring_masks),
+    .apply_ack        (apply_ack),
+    .pending          (pending),
+    .first_half_take  (first_half_take),
+    .first_half_apply (first_half_apply),
+    .batch_valid      (batch_valid),
+    .batch_last       (batch_last),
+    .batch_apply      (batch_apply),
+    .shift            (shift),
+    .hash_mode        (hash_mode),
+    .masks            (masks)
   );
 
   // extract partition IDs
@@ -114,6 +135,8 @@ module spu_lane
     .rst_n         (rst_n),
     .scan_en       (scan_en),
     .shift         (shift),
+    .hash_mode     (hash_mode),
+    .masks         (masks),
     .batch_valid   (batch_valid),
     .batch_data    (batch_data),
     .batch_count   (batch_count),
diff --git a/rtl/spu_pkg.sv b/rtl/spu_pkg.sv
index 2a1653a..b081c28 100644
--- a/rtl/spu_pkg.sv
+++ b/rtl/spu_pkg.sv
@@ -55,5 +55,13 @@ package spu_pkg;
 
   // lane ring registers
   localparam logic [7:0] LANE_REG_SHIFT = 8'h00;
+  localparam logic [7:0] LANE_REG_MODE = 8'h01;
+  localparam logic [7:0] LANE_REG_STATUS = 8'h02;
+  localparam logic [7:0] LANE_REG_REVISION = 8'h03;
+  localparam logic [7:0] LANE_REG_MASK0 = 8'h08;
+  localparam logic [7:0] LANE_REVISION = 8'd1;
+
+  // hash masks, one per ID bit
+  localparam int MASK_BITS = KEY_BITS;
 
 endpackage
