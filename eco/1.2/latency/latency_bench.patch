--- a/tests/sim/ccp_latency_tb.sv	2026-12-26 17:09:26.992296469 +0000
+++ b/tests/sim/ccp_latency_tb.sv	2026-12-26 17:22:41.081487789 +0000
@@ -98,7 +98,8 @@
   // PROBES
   // RQ is each bank's request register and RT its return register. The
   // operand registers are the front end's window slots, the statistics
-  // queue's chroma samples, the return writer's merge word and reg_rdata.
+  // queue's chroma samples, the return writer's merge word, the unit
+  // writer's hold word (release 1.2) and reg_rdata.
   // The SRAM outputs are read for their change times only.
   wire [BANKS-1:0]    request_ce;
   wire [BANKS-1:0]    request_we;
@@ -116,6 +117,18 @@
   wire [29:0]         merge_data;
   wire [2:0]          merge_mask;
   wire [31:0]         window_data;
+  // Release 1.2: the unit writer's merge read, and word 0 of its hold
+  // register, which takes the read word in the lanes that the merge keeps
+  // at the edge at which merge_held or merge_staged rises (unit_capture).
+  // The hold register loads at every edge while it is empty, so its value
+  // alone does not tell when the word arrived.
+  wire [0:0]          unit_request;
+  wire [4:0]          unit_bank;
+  wire [7:0]          unit_addr;
+  wire [29:0]         unit_word;
+  wire [0:0]          unit_flush;
+  wire [1:0]          unit_carry;
+  wire [1:0]          unit_capture;
 
   `include "probes.svh"
 
@@ -198,36 +211,42 @@
   localparam int STATS = 1;
   localparam int RETURN = 2;
   localparam int WINDOW = 3;
+  localparam int UNIT = 4;                         // release 1.2: the unit writer's merges
+  localparam int REQUESTERS = 5;
   localparam int DEADLINE = 8;                     // edges after RQ before a read counts as lost
 
-  string requester_name [4] = '{"front end", "statistics", "return writer", "register window"};
+  string requester_name [REQUESTERS] = '{"front end", "statistics", "return writer", "register window", "unit writer"};
 
   // The front end reads luma, statistics chroma, and the return writer only
-  // the chroma unit rows (banks 16, 17, 19 and 20), for its merges.
+  // the chroma unit rows (banks 16, 17, 19 and 20), for its merges. From
+  // release 1.2 on the unit writer reads the chroma above rows (addresses
+  // 448 to 591 of each component: banks 17, 18, 20 and 21) for the words
+  // that a unit shares with its neighbours.
   function automatic bit planned(input int requester, input int bank);
     bit result;
     case (requester)
       FRONT:   result = bank < 16;
       STATS:   result = bank >= 16;
       RETURN:  result = bank == 16 || bank == 17 || bank == 19 || bank == 20;
+      UNIT:    result = bank == 17 || bank == 18 || bank == 20 || bank == 21;
       default: result = 1'b1;
     endcase
     return result;
   endfunction
 
   // RESULTS
-  int reads [4][BANKS];
-  int timed [4][BANKS];
-  int lost [4][BANKS];
-  int unclear [4][BANKS];
-  int operand_min [4][BANKS];
-  int operand_max [4][BANKS];
-  int return_min [4][BANKS];
-  int return_max [4][BANKS];
+  int reads [REQUESTERS][BANKS];
+  int timed [REQUESTERS][BANKS];
+  int lost [REQUESTERS][BANKS];
+  int unclear [REQUESTERS][BANKS];
+  int operand_min [REQUESTERS][BANKS];
+  int operand_max [REQUESTERS][BANKS];
+  int return_min [REQUESTERS][BANKS];
+  int return_max [REQUESTERS][BANKS];
   int map_errors = 0;
 
   initial begin
-    for (int requester = 0; requester < 4; requester++) begin
+    for (int requester = 0; requester < REQUESTERS; requester++) begin
       for (int bank = 0; bank < BANKS; bank++) begin
         operand_min[requester][bank] = 99;
         operand_max[requester][bank] = -1;
@@ -259,7 +278,7 @@
   int          flight_requester [FLIGHT];
   int          flight_edge [FLIGHT];
   int          flight_bank [FLIGHT];          // front end: bank of row 0, word column 0
-  int          flight_entry [FLIGHT];         // statistics: 2 x entry + lane
+  int          flight_entry [FLIGHT];         // statistics: 2 x entry + lane; unit writer: lanes kept
   logic [31:0] flight_expected [FLIGHT];
   logic [65:0] flight_pairs [FLIGHT];         // front end: the three slot pairs
   logic [2:0]  flight_enable [FLIGHT];
@@ -327,12 +346,28 @@
   logic [2:0]          previous_used;
   logic [5:0]          previous_requested;
   logic [35:0]         previous_entry;
+  logic                previous_unit_request;
+  logic [4:0]          previous_unit_bank;
+  logic [7:0]          previous_unit_addr;
+  logic [29:0]         previous_unit_word;
+  logic                previous_unit_flush;
+  logic [1:0]          previous_unit_carry;
+  logic [1:0]          previous_unit_capture;
+
+  // The lanes of a 30-bit word that a three-bit lane mask selects.
+  function automatic logic [29:0] lanes(input logic [2:0] mask);
+    return {{10{mask[2]}}, {10{mask[1]}}, {10{mask[0]}}};
+  endfunction
 
   function automatic logic [31:0] operand_now(input int requester, input int entry, input bit previous);
     logic [31:0] result;
     case (requester)
       STATS:   result = previous ? previous_chroma[10 * entry +: 10] : stats_chroma[10 * entry +: 10];
       RETURN:  result = previous ? previous_merge : merge_data;
+      // The merge's word counts only at the edge that captures it, and is
+      // never taken as held before (a value with the top bits set).
+      UNIT:    result = (!previous && unit_capture != 2'b00 && previous_unit_capture == 2'b00)
+                        ? {2'd0, unit_word & lanes(3'(entry))} : 32'hffffffff;
       default: result = previous ? previous_window : window_data;
     endcase
     return result;
@@ -497,6 +532,18 @@
             reads[STATS][bank]++;
             follow(STATS, bank, 2 * entry + lane, {22'd0, word[10 * fields[1:0] +: 10]}, '0);
             follow_return(STATS, bank, word);
+          end else if (previous_unit_request === 1'b1 && previous_unit_bank == 5'(bank) &&
+                       previous_unit_addr == address) begin
+            // A merge read: word 0 of the unit writer's group keeps the
+            // stored lanes of the neighbouring unit, lane 2 (and lane 1
+            // after a single carried sample) where a flush ends a row, and
+            // the one or two carried lanes where a row starts.
+            logic [2:0] kept;
+            kept = previous_unit_flush ? {1'b1, !previous_unit_carry[1], 1'b0}
+                                       : {1'b0, previous_unit_carry[1], previous_unit_carry != 2'd0};
+            reads[UNIT][bank]++;
+            follow(UNIT, bank, int'(kept), {2'd0, word[29:0] & lanes(kept)}, '0);
+            follow_return(UNIT, bank, word);
           end else begin
             logic [29:0] merged;
             for (int lane_index = 0; lane_index < 3; lane_index++) begin
@@ -573,12 +620,19 @@
     previous_used = stats_used;
     previous_requested = stats_requested;
     previous_entry = stats_entry;
+    previous_unit_request = unit_request;
+    previous_unit_bank = unit_bank;
+    previous_unit_addr = unit_addr;
+    previous_unit_word = unit_word;
+    previous_unit_flush = unit_flush;
+    previous_unit_carry = unit_carry;
+    previous_unit_capture = unit_capture;
   end
 
   function automatic bit all_checked();
     bit result;
     result = 1'b1;
-    for (int requester = 0; requester < 4; requester++) begin
+    for (int requester = 0; requester < REQUESTERS; requester++) begin
       for (int bank = 0; bank < BANKS; bank++) begin
         if (planned(requester, bank) && timed[requester][bank] + lost[requester][bank] == 0) result = 1'b0;
       end
@@ -625,7 +679,7 @@
   end
 
   always @(slot_centre, slot_enable, stats_position, stats_used, stats_requested, stats_entry, stats_chroma, merge_data,
-           merge_mask, window_data) begin
+           merge_mask, window_data, unit_word, unit_capture) begin
     note_change(OPERANDS, 0);
   end
 
@@ -711,7 +765,7 @@
     lost_reads = 0;
     pairs = 0;
     faulty = "";
-    for (int requester = 0; requester < 4; requester++) begin
+    for (int requester = 0; requester < REQUESTERS; requester++) begin
       for (int bank = 0; bank < BANKS; bank++) begin
         string return_text;
         string operand_text;
@@ -769,7 +823,7 @@
       return_high = -1;
       operand_low = 99;
       operand_high = -1;
-      for (int requester = 0; requester < 4; requester++) begin
+      for (int requester = 0; requester < REQUESTERS; requester++) begin
         if (return_min[requester][bank] < return_low) return_low = return_min[requester][bank];
         if (return_max[requester][bank] > return_high) return_high = return_max[requester][bank];
         if (timed[requester][bank] > 0 && operand_min[requester][bank] < operand_low) operand_low = operand_min[requester][bank];
@@ -781,7 +835,9 @@
       end else if (operand_low != latency || operand_high != latency) begin
         note = "  count differs";
       end
-      if (lost[FRONT][bank] + lost[STATS][bank] + lost[RETURN][bank] + lost[WINDOW][bank] > 0) note = {note, "  reads lost"};
+      if (lost[FRONT][bank] + lost[STATS][bank] + lost[RETURN][bank] + lost[WINDOW][bank] + lost[UNIT][bank] > 0) begin
+        note = {note, "  reads lost"};
+      end
       $display("%4d  %8s  %8s  %14s  %14s  %14s%s", bank, span(return_low, return_high), span(operand_low, operand_high),
                times(RQ, bank), times(SRAM, bank), times(RT, bank), note);
     end
