diff --git a/rtl/ccp.sv b/rtl/ccp.sv
index 23113c6..9699530 100644
--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -114,6 +114,7 @@ module ccp
   logic                            error_reserved;
 
   logic [2:0]                      units_complete;
+  logic                            next_luma_above_complete;
   logic                            next_above_complete;
   logic                            unit_release;
 
@@ -230,6 +231,7 @@ module ccp
     .error_descriptor    (error_descriptor),
     .error_reserved      (error_reserved),
     .units_complete      (units_complete),
+    .next_luma_above_complete (next_luma_above_complete),
     .next_above_complete (next_above_complete),
     .unit_release        (unit_release),
     .rw_block_push       (rw_block_push),
@@ -280,6 +282,7 @@ module ccp
     .merge_busy          (uw_merge_busy),
     .window_claim        (window_claim),
     .units_complete      (units_complete),
+    .next_luma_above_complete (next_luma_above_complete),
     .next_above_complete (next_above_complete),
     .unit_release        (unit_release)
   );
diff --git a/rtl/ccp_sequencer.sv b/rtl/ccp_sequencer.sv
index 0411adb..5b7a350 100644
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -20,6 +20,7 @@ module ccp_sequencer
   output logic        error_reserved,
 
   input  logic [2:0]  units_complete,
+  input  logic        next_luma_above_complete,
   input  logic        next_above_complete,
   output logic        unit_release,
 
@@ -238,10 +239,12 @@ module ccp_sequencer
   assign next_above_right = next_block.desc.above & next_block.desc.above_right &
                             (5'(next_block.desc.x0) + (5'd2 << next_block.desc.log2w) > 5'd8);
 
+  // The classification reads luma only, so it waits for the next unit's luma
+  // above rows. The statistics pass waits for its chroma above rows.
   always_comb begin
     next_ready = (next_resident == 3'd1) | (next_resident == 3'd2);
     if (~next_block.invalid & next_above_right) begin
-      next_ready = (next_resident == 3'd2) | ((next_resident == 3'd1) & next_above_complete);
+      next_ready = (next_resident == 3'd2) | ((next_resident == 3'd1) & next_luma_above_complete);
     end
   end
 
@@ -258,6 +261,9 @@ module ccp_sequencer
   current_state_t current_state;
   block_t         current_block;
   logic           current_flat;
+  logic [2:0]     current_resident;
+  logic           current_above_right;
+  logic           stats_ready;
   logic [1:0]     unreturned;
 
   // The next block is classified only while the current block solves, or
@@ -308,7 +314,12 @@ module ccp_sequencer
     end
   end
 
-  assign stats_issue = (current_state == CURRENT_STATS_COMMAND) & fe_free;
+  assign current_resident = units_complete - current_block.unit;
+  assign current_above_right = current_block.desc.above & current_block.desc.above_right &
+                               (5'(current_block.desc.x0) + (5'd2 << current_block.desc.log2w) > 5'd8);
+  assign stats_ready = ~current_above_right | (current_resident == 3'd2) |
+                       ((current_resident == 3'd1) & next_above_complete);
+  assign stats_issue = (current_state == CURRENT_STATS_COMMAND) & fe_free & stats_ready;
   // A flat block is applied by the lanes alone, so the front end stays free
   // for the next block's classification. It is applied only once that
   // classification has ended: its return then starts the next block's figure
diff --git a/rtl/ccp_unit_writer.sv b/rtl/ccp_unit_writer.sv
index d01dad7..d0c546c 100644
--- a/rtl/ccp_unit_writer.sv
+++ b/rtl/ccp_unit_writer.sv
@@ -26,6 +26,7 @@ module ccp_unit_writer
   input  logic                         window_claim,
 
   output logic [2:0]                   units_complete,
+  output logic                         next_luma_above_complete,
   output logic                         next_above_complete,
   input  logic                         unit_release
 );
@@ -226,6 +227,7 @@ module ccp_unit_writer
   logic                         produce;
   logic [UNIT_LANES-1:0]        group_pending;
   logic                         group_chroma;
+  logic                         group_last_luma_above;
   logic                         group_last_above;
   logic                         group_last_unit;
   logic [2:0]                   group_keep;                     // lanes of word 0 kept from the bank
@@ -238,6 +240,7 @@ module ccp_unit_writer
     if (flush) begin
       group_pending = 3'b001;
       group_chroma = 1'b1;
+      group_last_luma_above = 1'b0;
       group_last_above = component && above_row == 3'd5;
       group_last_unit = 1'b0;
       group_keep = {1'b1, !carry_count[1], 1'b0};
@@ -245,6 +248,7 @@ module ccp_unit_writer
     end else begin
       group_pending = beat_words;
       group_chroma = chroma;
+      group_last_luma_above = part == PART_LUMA_ABOVE && ring_row == 7'd15 && row_end;
       group_last_above = component && above_row == 3'd5 && row_end && !leftover;
       group_last_unit = part == PART_LUMA && ring_row == 7'd79 && row_end;
       group_keep = (chroma && beat == 3'd0) ? {1'b0, carry_count[1], carry_count != 2'd0} : 3'b000;
@@ -265,6 +269,7 @@ module ccp_unit_writer
   logic                         hold_valid;
   logic [UNIT_LANES-1:0]        hold_pending;
   logic                         hold_chroma;
+  logic                         hold_last_luma_above;
   logic                         hold_last_above;
   logic                         hold_last_unit;
   logic [UNIT_LANES-1:0][4:0]   hold_bank;
@@ -293,6 +298,7 @@ module ccp_unit_writer
     if (~hold_valid) begin
       hold_pending <= group_pending;
       hold_chroma <= group_chroma;
+      hold_last_luma_above <= group_last_luma_above;
       hold_last_above <= group_last_above;
       hold_last_unit <= group_last_unit;
       hold_bank <= word_bank;
@@ -304,6 +310,7 @@ module ccp_unit_writer
   // WRITE STAGE
   logic [UNIT_LANES-1:0]        stage_pending;
   logic                         stage_chroma;
+  logic                         stage_last_luma_above;
   logic                         stage_last_above;
   logic                         stage_last_unit;
   logic [UNIT_LANES-1:0][4:0]   stage_bank;
@@ -329,6 +336,7 @@ module ccp_unit_writer
     if (rst_core) begin
       stage_pending <= '0;
       stage_chroma <= 1'b0;
+      stage_last_luma_above <= 1'b0;
       stage_last_above <= 1'b0;
       stage_last_unit <= 1'b0;
     end else if (~stage_free) begin
@@ -336,15 +344,18 @@ module ccp_unit_writer
     end else if (hold_valid) begin
       stage_pending <= hold_pending;
       stage_chroma <= hold_chroma;
+      stage_last_luma_above <= hold_last_luma_above;
       stage_last_above <= hold_last_above;
       stage_last_unit <= hold_last_unit;
     end else if (produce) begin
       stage_pending <= group_pending;
       stage_chroma <= group_chroma;
+      stage_last_luma_above <= group_last_luma_above;
       stage_last_above <= group_last_above;
       stage_last_unit <= group_last_unit;
     end else begin
       stage_pending <= '0;
+      stage_last_luma_above <= 1'b0;
       stage_last_above <= 1'b0;
       stage_last_unit <= 1'b0;
     end
@@ -504,14 +515,17 @@ module ccp_unit_writer
   // The grant that completes a part arrives late from the crossbar, so it is
   // registered before it counts.
   logic unit_written;
+  logic luma_above_written;
   logic above_written;
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
       unit_written <= 1'b0;
+      luma_above_written <= 1'b0;
       above_written <= 1'b0;
     end else begin
       unit_written <= stage_free & stage_last_unit;
+      luma_above_written <= stage_free & stage_last_luma_above;
       above_written <= stage_free & stage_last_above;
     end
   end
@@ -519,12 +533,19 @@ module ccp_unit_writer
   always_ff @(posedge clk) begin
     if (rst_core) begin
       units_complete <= '0;
+      next_luma_above_complete <= 1'b0;
       next_above_complete <= 1'b0;
     end else if (unit_written) begin
       units_complete <= units_complete + 3'd1;
+      next_luma_above_complete <= 1'b0;
       next_above_complete <= 1'b0;
-    end else if (above_written) begin
-      next_above_complete <= 1'b1;
+    end else begin
+      if (luma_above_written) begin
+        next_luma_above_complete <= 1'b1;
+      end
+      if (above_written) begin
+        next_above_complete <= 1'b1;
+      end
     end
   end
 
