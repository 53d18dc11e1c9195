diff --git a/rtl/ccp_apply.sv b/rtl/ccp_apply.sv
index 0eb9427..28802b3 100644
--- a/rtl/ccp_apply.sv
+++ b/rtl/ccp_apply.sv
@@ -56,6 +56,19 @@ module ccp_apply
     end
   end
 
+  // FLAT BLOCKS
+  // A flat block takes no terms from the front end. Its pairs are counted
+  // here, W * H / 2 a component, and the lanes send 512 for each.
+  logic       flat_run;
+  logic [8:0] flat_left;                                        // pairs of the component after this one
+  logic [8:0] flat_pairs;                                       // W * H / 2 - 1
+  logic       pair_valid;
+  logic       pair_last;
+
+  assign flat_pairs = 9'((10'd8 << (3'(desc.log2w) + 3'(desc.log2h))) - 10'd1);
+  assign pair_valid = block_flat ? flat_run : in_valid[0];
+  assign pair_last = block_flat ? flat_left == 9'd0 : in_last;
+
   // PIPELINE CONTROL
   // All four stages move together on advance. The skid buffer takes the beat
   // that leaves the sample stage while the output is held, and a full skid
@@ -80,8 +93,8 @@ module ccp_apply
 
   assign advance = ~skid_valid;
   assign in_ready = advance;
-  assign accept = in_valid[0] & advance;
-  assign component_switch = accept & in_last & ~component;
+  assign accept = pair_valid & advance;
+  assign component_switch = accept & pair_last & ~component;
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
@@ -96,19 +109,37 @@ module ccp_apply
       first_open <= 1'b1;
     end else if (accept) begin
       first_open <= 1'b0;
-      if (in_last) begin
+      if (pair_last) begin
         component <= ~component;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (rst_core) begin
+      flat_run <= 1'b0;
+    end else if (start) begin
+      flat_run <= flat;
+    end else if (accept & pair_last & component) begin
+      flat_run <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (start | (accept & pair_last)) begin
+      flat_left <= flat_pairs;
+    end else if (accept) begin
+      flat_left <= flat_left - 9'd1;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst_core) begin
       digit_valid <= 1'b0;
       product_valid <= 1'b0;
       sample_valid <= 1'b0;
     end else if (advance) begin
-      digit_valid <= in_valid[0];
+      digit_valid <= pair_valid;
       product_valid <= digit_valid;
       sample_valid <= product_valid;
     end
@@ -116,7 +147,7 @@ module ccp_apply
 
   always_ff @(posedge clk) begin
     if (advance) begin
-      digit_last <= in_last;
+      digit_last <= pair_last;
       digit_component <= component;
       digit_first <= first_open;
       product_last <= digit_last;
@@ -139,7 +170,7 @@ module ccp_apply
       .rst_core        (rst_core),
       .scan_en         (scan_en),
       .advance         (advance),
-      .in_valid        (in_valid[0]),
+      .in_valid        (pair_valid),
       .digit_valid     (digit_valid),
       .product_valid   (product_valid),
       .in_terms        (in_terms[lane]),
diff --git a/rtl/ccp_sequencer.sv b/rtl/ccp_sequencer.sv
index fae33a4..8d29938 100644
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -210,6 +210,7 @@ module ccp_sequencer
   logic        classify_issue;
   logic        stats_issue;
   logic        apply_issue;
+  logic        fe_apply_issue;
 
   assign fe_free = ~fe_cmd_valid & ~fe_busy;
 
@@ -259,10 +260,13 @@ module ccp_sequencer
   logic           current_flat;
   logic [1:0]     unreturned;
 
-  // The next block is classified only while the current block solves, so that
-  // the classification never delays a statistics pass.
+  // The next block is classified only while the current block solves, or
+  // while a flat current block, which has no statistics pass, waits for its
+  // return or its apply, so that the classification never delays a
+  // statistics pass.
   assign classify_issue = (next_state == NEXT_WAIT) & next_ready & ~next_block.invalid & fe_free &
-                          ((current_state == CURRENT_EMPTY) | (current_state == CURRENT_SOLVE));
+                          ((current_state == CURRENT_EMPTY) | (current_state == CURRENT_SOLVE) |
+                           (current_flat & ((current_state == CURRENT_RETURN) | (current_state == CURRENT_APPLY_COMMAND))));
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
@@ -305,7 +309,10 @@ module ccp_sequencer
   end
 
   assign stats_issue = (current_state == CURRENT_STATS_COMMAND) & fe_free;
-  assign apply_issue = (current_state == CURRENT_APPLY_COMMAND) & fe_free & ~apply_busy;
+  // A flat block is applied by the lanes alone, so the front end stays free
+  // for the next block's classification.
+  assign apply_issue = (current_state == CURRENT_APPLY_COMMAND) & (fe_free | current_flat) & ~apply_busy;
+  assign fe_apply_issue = apply_issue & ~current_flat;
 
   always_ff @(posedge clk) begin
     if (rst_core) begin
@@ -342,7 +349,9 @@ module ccp_sequencer
           end
         end
         CURRENT_APPLY_COMMAND: begin
-          if (apply_issue) begin
+          if (apply_issue & current_flat) begin
+            current_state <= CURRENT_EMPTY;
+          end else if (apply_issue) begin
             current_state <= CURRENT_APPLY;
           end
         end
@@ -362,12 +371,10 @@ module ccp_sequencer
   end
 
   // PASS COMMANDS
-  // An apply command with model 3 tells the front end to scan the block
-  // without reading luma; the lanes send 512 for such a block.
   always_ff @(posedge clk) begin
     if (rst_core) begin
       fe_cmd_valid <= 1'b0;
-    end else if (classify_issue | stats_issue | apply_issue) begin
+    end else if (classify_issue | stats_issue | fe_apply_issue) begin
       fe_cmd_valid <= 1'b1;
     end else if (fe_cmd_ready) begin
       fe_cmd_valid <= 1'b0;
@@ -383,13 +390,10 @@ module ccp_sequencer
       fe_cmd_pass <= PASS_STATS;
       fe_cmd_desc <= current_block.desc;
       fe_cmd_base <= current_block.base;
-    end else if (apply_issue) begin
+    end else if (fe_apply_issue) begin
       fe_cmd_pass <= PASS_APPLY;
       fe_cmd_desc <= current_block.desc;
       fe_cmd_base <= current_block.base;
-      if (current_flat) begin
-        fe_cmd_desc.model <= 2'd3;
-      end
     end
   end
 
