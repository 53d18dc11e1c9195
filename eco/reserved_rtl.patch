diff -u a/rtl/ccp.sv b/rtl/ccp.sv
--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -102,6 +102,7 @@
   logic [31:0]                     block_cycles;
   logic [31:0]                     block_count;
   logic                            error_descriptor;
+  logic                            error_reserved;
 
   logic [2:0]                      units_complete;
   logic                            next_above_complete;
@@ -197,7 +198,8 @@
     .status_return    (rw_return_awaited),
     .block_cycles     (block_cycles),
     .block_count      (block_count),
-    .error_descriptor (error_descriptor)
+    .error_descriptor (error_descriptor),
+    .error_reserved   (error_reserved)
   );
 
   // SEQUENCER
@@ -215,6 +217,7 @@
     .block_cycles        (block_cycles),
     .block_count         (block_count),
     .error_descriptor    (error_descriptor),
+    .error_reserved      (error_reserved),
     .units_complete      (units_complete),
     .next_above_complete (next_above_complete),
     .unit_release        (unit_release),
diff -u a/rtl/ccp_regs.sv b/rtl/ccp_regs.sv
--- a/rtl/ccp_regs.sv
+++ b/rtl/ccp_regs.sv
@@ -33,7 +33,8 @@
   input  logic         status_return,
   input  logic [31:0]  block_cycles,
   input  logic [31:0]  block_count,
-  input  logic         error_descriptor
+  input  logic         error_descriptor,
+  input  logic         error_reserved
 );
 
   localparam logic [23:0] ID_CODE = 24'h434350;
@@ -77,7 +78,7 @@
   logic         release_ack;
 
   logic [4:0]   bank_select;
-  logic [1:0]   error;
+  logic [2:0]   error;
   logic [31:0]  register_value;
 
   // A request held across the end of reset starts only once the core is out
@@ -163,7 +164,7 @@
       12'h002: register_value = {26'd0, status_return, status_units, status_queued, status_busy};
       12'h003: register_value = block_cycles;
       12'h004: register_value = block_count;
-      12'h005: register_value = {30'd0, error};
+      12'h005: register_value = {29'd0, error};
       12'h006: register_value = {27'd0, bank_select};
       default: register_value = 32'd0;
     endcase
@@ -195,7 +196,7 @@
         bank_select <= request_wdata[4:0];
       end
       if (register_write && request_addr == 12'h005) begin
-        error <= error & ~request_wdata[1:0];
+        error <= error & ~request_wdata[2:0];
       end
       if (error_descriptor) begin
         error[0] <= 1'b1;
@@ -203,6 +204,9 @@
       if (register_access && unmapped) begin
         error[1] <= 1'b1;
       end
+      if (error_reserved) begin
+        error[2] <= 1'b1;
+      end
     end
   end
 
diff -u a/rtl/ccp_sequencer.sv b/rtl/ccp_sequencer.sv
--- a/rtl/ccp_sequencer.sv
+++ b/rtl/ccp_sequencer.sv
@@ -17,6 +17,7 @@
   output logic [31:0] block_cycles,
   output logic [31:0] block_count,
   output logic        error_descriptor,
+  output logic        error_reserved,
 
   input  logic [2:0]  units_complete,
   input  logic        next_above_complete,
@@ -80,6 +81,7 @@
   logic        desc_accept;
   logic        boundary_valid;
   descriptor_t boundary_desc;
+  logic        boundary_reserved;         // any of desc_data[63:20]
 
   assign desc_accept = desc_valid & desc_ready;
 
@@ -91,9 +93,11 @@
     end
   end
 
-  // The pins are sampled every cycle, and boundary_valid marks a beat.
+  // The pins are sampled every cycle, and boundary_valid marks a beat. The
+  // reserved bits are ORed ahead of the register, to add one flop and not 44.
   always_ff @(posedge clk) begin
     boundary_desc <= desc_data[$bits(descriptor_t)-1:0];
+    boundary_reserved <= |desc_data[63:$bits(descriptor_t)];
   end
 
   // DESCRIPTOR CHECK
@@ -130,6 +134,7 @@
   end
 
   assign error_descriptor = boundary_valid & invalid;
+  assign error_reserved = boundary_valid & boundary_reserved;
 
   // UNIT OF EACH DESCRIPTOR
   logic [2:0] arriving_unit;
