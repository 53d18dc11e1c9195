diff -u a/tests/sim/ccp_xstate_tb.sv b/tests/sim/ccp_xstate_tb.sv
--- a/tests/sim/ccp_xstate_tb.sv
+++ b/tests/sim/ccp_xstate_tb.sv
@@ -112,6 +112,8 @@
   end
 
   // REGISTER PORT
+  int error_unknown = 0;
+
   task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
     @(negedge clk);
     reg_req = 1'b1;
@@ -120,6 +122,10 @@
     reg_wdata = write ? data : 'x;
     while (reg_ack !== 1'b1) @(negedge clk);
     $display("register %s 0x%03h: 0x%08h at edge %0d", write ? "write" : "read", address, write ? data : reg_rdata, edges);
+    if (!write && address == 12'h005 && ^reg_rdata === 1'bx) begin
+      $display("unknown ERROR after reset: reg_rdata %b", reg_rdata);
+      error_unknown++;
+    end
     reg_req = 1'b0;
     reg_we = 'x;
     reg_addr = 'x;
@@ -163,6 +169,7 @@
     $display("rst_n rises after edge %0d", edges);
 
     register_access(1'b0, 12'h000, 'x);
+    register_access(1'b0, 12'h005, 'x);
     @(negedge clk);
     desc_valid = 1'b1;
     desc_data = descriptor_memory[0];
@@ -179,7 +186,7 @@
     while (edges < cycles) @(negedge clk);
     $display("%0d samples from edge 2 to %0d: %0d unit beats, %0d predictions, %0d return beats, %0d unknown",
              samples, edges, unit_sent, predictions, return_sent, unknown);
-    $display("%s four-state run", unknown == 0 && samples > 0 ? "XSTATE PASS" : "XSTATE FAIL");
+    $display("%s four-state run", unknown == 0 && error_unknown == 0 && samples > 0 ? "XSTATE PASS" : "XSTATE FAIL");
     $finish;
   end
 
