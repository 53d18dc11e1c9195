diff --git a/rtl/ccp_sequencer.sv b/rtl/ccp_sequencer.sv
index 8d29938..0411adb 100644
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -310,8 +310,10 @@ module ccp_sequencer
 
   assign stats_issue = (current_state == CURRENT_STATS_COMMAND) & fe_free;
   // A flat block is applied by the lanes alone, so the front end stays free
-  // for the next block's classification.
-  assign apply_issue = (current_state == CURRENT_APPLY_COMMAND) & (fe_free | current_flat) & ~apply_busy;
+  // for the next block's classification. It is applied only once that
+  // classification has ended: its return then starts the next block's figure
+  // with the pass already done, however short the flat block is.
+  assign apply_issue = (current_state == CURRENT_APPLY_COMMAND) & fe_free & ~classify_issue & ~apply_busy;
   assign fe_apply_issue = apply_issue & ~current_flat;
 
   always_ff @(posedge clk) begin
