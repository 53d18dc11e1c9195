diff --git a/rtl/ccp.sv b/rtl/ccp.sv
index 7dd146a..23113c6 100644
--- a/rtl/ccp.sv
+++ b/rtl/ccp.sv
@@ -87,6 +87,15 @@ module ccp
   logic                            win_rd_valid;
   logic [31:0]                     win_rd_data;
 
+  logic                            uw_merge_req_valid;
+  logic [4:0]                      uw_merge_req_bank;
+  logic [7:0]                      uw_merge_req_addr;
+  logic                            uw_merge_gnt;
+  logic                            uw_merge_rd_valid;
+  logic [31:0]                     uw_merge_rd_data;
+  logic                            uw_merge_busy;
+  logic                            window_claim;
+
   // BANK PINS
   logic [BANKS-1:0]                bank_ce;
   logic [BANKS-1:0]                bank_we;
@@ -191,6 +200,8 @@ module ccp
     .merge_valid      (rw_merge_valid),
     .merge_bank       (rw_merge_bank),
     .merge_addr       (rw_merge_addr),
+    .window_claim     (window_claim),
+    .unit_merge_busy  (uw_merge_busy),
     .control_hold     (control_hold),
     .status_busy      (status_busy),
     .status_queued    (status_queued),
@@ -260,6 +271,14 @@ module ccp
     .req_addr            (uw_req_addr),
     .req_wdata           (uw_req_wdata),
     .gnt                 (uw_gnt),
+    .merge_req_valid     (uw_merge_req_valid),
+    .merge_req_bank      (uw_merge_req_bank),
+    .merge_req_addr      (uw_merge_req_addr),
+    .merge_gnt           (uw_merge_gnt),
+    .merge_rd_valid      (uw_merge_rd_valid),
+    .merge_rd_data       (uw_merge_rd_data),
+    .merge_busy          (uw_merge_busy),
+    .window_claim        (window_claim),
     .units_complete      (units_complete),
     .next_above_complete (next_above_complete),
     .unit_release        (unit_release)
@@ -294,47 +313,53 @@ module ccp
 
   // CROSSBAR
   ccp_xbar u_xbar (
-    .clk           (clk),
-    .rst_core      (rst_core),
-    .scan_en       (scan_en),
-    .fe_req_valid  (fe_req_valid),
-    .fe_req_bank   (fe_req_bank),
-    .fe_req_addr   (fe_req_addr),
-    .fe_gnt        (fe_gnt),
-    .fe_rd_valid   (fe_rd_valid),
-    .fe_rd_data    (fe_rd_data),
-    .st_req_valid  (st_req_valid),
-    .st_req_bank   (st_req_bank),
-    .st_req_addr   (st_req_addr),
-    .st_gnt        (st_gnt),
-    .st_rd_valid   (st_rd_valid),
-    .st_rd_data    (st_rd_data),
-    .rw_req_valid  (rw_req_valid),
-    .rw_req_bank   (rw_req_bank),
-    .rw_req_addr   (rw_req_addr),
-    .rw_req_we     (rw_req_we),
-    .rw_req_wdata  (rw_req_wdata),
-    .rw_gnt        (rw_gnt),
-    .rw_rd_valid   (rw_rd_valid),
-    .rw_rd_data    (rw_rd_data),
-    .uw_req_valid  (uw_req_valid),
-    .uw_req_bank   (uw_req_bank),
-    .uw_req_addr   (uw_req_addr),
-    .uw_req_wdata  (uw_req_wdata),
-    .uw_gnt        (uw_gnt),
-    .win_req_valid (win_req_valid),
-    .win_req_bank  (win_req_bank),
-    .win_req_addr  (win_req_addr),
-    .win_req_we    (win_req_we),
-    .win_req_wdata (win_req_wdata),
-    .win_gnt       (win_gnt),
-    .win_rd_valid  (win_rd_valid),
-    .win_rd_data   (win_rd_data),
-    .bank_ce       (bank_ce),
-    .bank_we       (bank_we),
-    .bank_addr     (bank_addr),
-    .bank_wdata    (bank_wdata),
-    .bank_rdata    (bank_rdata)
+    .clk             (clk),
+    .rst_core        (rst_core),
+    .scan_en         (scan_en),
+    .fe_req_valid    (fe_req_valid),
+    .fe_req_bank     (fe_req_bank),
+    .fe_req_addr     (fe_req_addr),
+    .fe_gnt          (fe_gnt),
+    .fe_rd_valid     (fe_rd_valid),
+    .fe_rd_data      (fe_rd_data),
+    .st_req_valid    (st_req_valid),
+    .st_req_bank     (st_req_bank),
+    .st_req_addr     (st_req_addr),
+    .st_gnt          (st_gnt),
+    .st_rd_valid     (st_rd_valid),
+    .st_rd_data      (st_rd_data),
+    .rw_req_valid    (rw_req_valid),
+    .rw_req_bank     (rw_req_bank),
+    .rw_req_addr     (rw_req_addr),
+    .rw_req_we       (rw_req_we),
+    .rw_req_wdata    (rw_req_wdata),
+    .rw_gnt          (rw_gnt),
+    .rw_rd_valid     (rw_rd_valid),
+    .rw_rd_data      (rw_rd_data),
+    .uw_req_valid    (uw_req_valid),
+    .uw_req_bank     (uw_req_bank),
+    .uw_req_addr     (uw_req_addr),
+    .uw_req_wdata    (uw_req_wdata),
+    .uw_gnt          (uw_gnt),
+    .win_req_valid   (win_req_valid),
+    .win_req_bank    (win_req_bank),
+    .win_req_addr    (win_req_addr),
+    .win_req_we      (win_req_we),
+    .win_req_wdata   (win_req_wdata),
+    .win_gnt         (win_gnt),
+    .win_rd_valid    (win_rd_valid),
+    .win_rd_data     (win_rd_data),
+    .merge_req_valid (uw_merge_req_valid),
+    .merge_req_bank  (uw_merge_req_bank),
+    .merge_req_addr  (uw_merge_req_addr),
+    .merge_gnt       (uw_merge_gnt),
+    .merge_rd_valid  (uw_merge_rd_valid),
+    .merge_rd_data   (uw_merge_rd_data),
+    .bank_ce         (bank_ce),
+    .bank_we         (bank_we),
+    .bank_addr       (bank_addr),
+    .bank_wdata      (bank_wdata),
+    .bank_rdata      (bank_rdata)
   );
 
   // BANKS
diff --git a/rtl/ccp_regs.sv b/rtl/ccp_regs.sv
index 8170b8d..b4e9b85 100644
--- a/rtl/ccp_regs.sv
+++ b/rtl/ccp_regs.sv
@@ -25,6 +25,8 @@ module ccp_regs
   input  logic         merge_valid,
   input  logic [4:0]   merge_bank,
   input  logic [7:0]   merge_addr,
+  output logic         window_claim,
+  input  logic         unit_merge_busy,
 
   output logic         control_hold,
   input  logic         status_busy,
@@ -98,7 +100,9 @@ module ccp_regs
       case (state)
         STATE_IDLE: begin
           if (start && window && window_bank_valid) begin
-            state <= STATE_WINDOW;
+            if (window_claim && !unit_merge_busy) begin
+              state <= STATE_WINDOW;
+            end
           end else if (start) begin
             state <= STATE_HOLD;
           end
@@ -147,6 +151,17 @@ module ccp_regs
     end
   end
 
+  // A window access first claims the banks and goes to STATE_WINDOW once the
+  // unit writer has no merge open. The claim holds until the grant, and no
+  // merge starts under it, so a unit-writer merge never spans a window access.
+  always_ff @(posedge clk) begin
+    if (rst_core) begin
+      window_claim <= 1'b0;
+    end else begin
+      window_claim <= (start && window && window_bank_valid) || (state == STATE_WINDOW && !window_granted);
+    end
+  end
+
   // A window access to the word under a return-writer merge waits until the
   // merge is written, so the window write lands after it.
   assign win_req_valid = state == STATE_WINDOW && !window_granted &&
diff --git a/rtl/ccp_unit_writer.sv b/rtl/ccp_unit_writer.sv
index d8f6d95..d01dad7 100644
--- a/rtl/ccp_unit_writer.sv
+++ b/rtl/ccp_unit_writer.sv
@@ -16,6 +16,15 @@ module ccp_unit_writer
   output logic [UNIT_LANES-1:0][31:0]  req_wdata,
   input  logic [UNIT_LANES-1:0]        gnt,
 
+  output logic                         merge_req_valid,
+  output logic [4:0]                   merge_req_bank,
+  output logic [7:0]                   merge_req_addr,
+  input  logic                         merge_gnt,
+  input  logic                         merge_rd_valid,
+  input  logic [31:0]                  merge_rd_data,
+  output logic                         merge_busy,
+  input  logic                         window_claim,
+
   output logic [2:0]                   units_complete,
   output logic                         next_above_complete,
   input  logic                         unit_release
@@ -111,6 +120,9 @@ module ccp_unit_writer
   end
 
   // PACKER STATE
+  // The part keeps its binary code. Only compares read it, so synthesis
+  // would otherwise recode it one-hot and change every cone behind it.
+  (* fsm_encoding = "none" *)
   part_t            part;
   logic [6:0]       ring_row;                                   // luma ring row q
   logic [2:0]       above_row;                                  // chroma row cy + 6
@@ -128,11 +140,6 @@ module ccp_unit_writer
   logic [4:0]       base_above_word;                            // (32u mod 72) div 3
   logic [1:0]       base_above_lane;                            // (32u mod 72) mod 3
 
-  // Last two samples of every above row of the previous unit. They share a
-  // word with the first samples of this unit's row, and the SRAM has no
-  // write mask, so that word is written whole from here.
-  logic [1:0][9:0]  tail [12];                                  // component * 6 + row
-
   // BEAT TO WORDS
   logic [7:0][9:0]  beat_samples;
   logic [9:0][9:0]  sequence_samples;
@@ -211,13 +218,17 @@ module ccp_unit_writer
   end
 
   // WORD GROUP OF THE PACKER
-  // A flush sends the partial word that ends a chroma row.
+  // A flush sends the partial word that ends a chroma row. That word and the
+  // first word of a chroma row that starts at lane 1 or 2 share lanes with
+  // the neighbouring unit. The SRAM has no write mask, so word 0 of such a
+  // group takes those lanes from the stored word, read just before.
   logic                         produce_flush;
   logic                         produce;
   logic [UNIT_LANES-1:0]        group_pending;
   logic                         group_chroma;
   logic                         group_last_above;
   logic                         group_last_unit;
+  logic [2:0]                   group_keep;                     // lanes of word 0 kept from the bank
   logic [UNIT_LANES-1:0][29:0]  group_data;
 
   always_comb begin
@@ -229,12 +240,21 @@ module ccp_unit_writer
       group_chroma = 1'b1;
       group_last_above = component && above_row == 3'd5;
       group_last_unit = 1'b0;
+      group_keep = {1'b1, !carry_count[1], 1'b0};
       group_data[0] = {10'd0, carry_count[1] ? carry[1] : 10'd0, carry[0]};
     end else begin
       group_pending = beat_words;
       group_chroma = chroma;
       group_last_above = component && above_row == 3'd5 && row_end && !leftover;
       group_last_unit = part == PART_LUMA && ring_row == 7'd79 && row_end;
+      group_keep = (chroma && beat == 3'd0) ? {1'b0, carry_count[1], carry_count != 2'd0} : 3'b000;
+    end
+
+    // shared lanes
+    for (int lane = 0; lane < 3; lane++) begin
+      if (group_keep[lane]) begin
+        group_data[0][10 * lane +: 10] = merge_rd_data[10 * lane +: 10];
+      end
     end
   end
 
@@ -252,8 +272,13 @@ module ccp_unit_writer
   logic [UNIT_LANES-1:0][29:0]  hold_data;
   logic                         stage_free;
 
-  assign produce_flush = ~hold_valid & flush;
-  assign pop = ~hold_valid & ~flush & (buffer_count != 2'd0);
+  logic                         shared;                         // word 0 waits for its read
+  logic                         merge_wait;
+
+  assign shared = |group_keep;
+  assign merge_wait = shared & ~merge_rd_valid;
+  assign produce_flush = ~hold_valid & flush & ~merge_wait;
+  assign pop = ~hold_valid & ~flush & (buffer_count != 2'd0) & ~merge_wait;
   assign produce = produce_flush | pop;
 
   always_ff @(posedge clk) begin
@@ -333,30 +358,65 @@ module ccp_unit_writer
     end
   end
 
+  // READ-MODIFY-WRITE
+  // A read starts with the hold register empty, and the packer then stands
+  // still, so hold_bank and hold_addr name the word until the read is
+  // granted. The word returns three cycles after the grant and goes straight
+  // into the group. merge_busy holds from the read request until the merged
+  // word's write is granted, and no merge starts under a window claim.
+  logic merge_start;
+  logic merge_request;                                          // read not granted yet
+  logic merge_held;                                             // merged group in the hold register
+  logic merge_staged;                                           // merged word pending in the write stage
+
+  assign merge_start = shared & ~merge_busy & ~window_claim & ~hold_valid & (flush | buffer_count != 2'd0);
+  assign merge_req_valid = merge_request;
+
+  // The location is gated with the request. A port driven straight from the
+  // hold flops would lend them its name in synthesis.
+  assign merge_req_bank = hold_bank[0] & {5{merge_request}};
+  assign merge_req_addr = hold_addr[0] & {8{merge_request}};
+
+  always_ff @(posedge clk) begin
+    if (rst_core) begin
+      merge_busy <= 1'b0;
+      merge_request <= 1'b0;
+      merge_held <= 1'b0;
+      merge_staged <= 1'b0;
+    end else begin
+      if (merge_start) begin
+        merge_busy <= 1'b1;
+        merge_request <= 1'b1;
+      end
+      if (merge_gnt) begin
+        merge_request <= 1'b0;
+      end
+      if (merge_rd_valid) begin
+        merge_held <= ~stage_free;
+        merge_staged <= stage_free;
+      end
+      if (merge_held & stage_free) begin
+        merge_held <= 1'b0;
+        merge_staged <= 1'b1;
+      end
+      if (merge_staged & gnt[0]) begin
+        merge_staged <= 1'b0;
+        merge_busy <= 1'b0;
+      end
+    end
+  end
+
   // ROW AND UNIT SEQUENCE
   logic             next_row;                                   // a chroma row is finished
-  logic             next_component;
   logic [2:0]       next_above_row;
-  logic [1:0][9:0]  prefill_tail;
-  logic [1:0][9:0]  prefill;
 
   assign next_row = produce_flush || (pop && chroma && row_end && !leftover);
 
   always_comb begin
-    next_component = component;
     next_above_row = above_row + 3'd1;
     if (part == PART_LUMA_ABOVE || above_row == 3'd5) begin
-      next_component = part != PART_LUMA_ABOVE;
       next_above_row = 3'd0;
     end
-    prefill_tail = tail[4'(next_component) * 4'd6 + 4'(next_above_row)];
-    prefill = (base_above_lane == 2'd1) ? {10'd0, prefill_tail[1]} : prefill_tail;
-  end
-
-  always_ff @(posedge clk) begin
-    if (pop && chroma && row_end) begin
-      tail[4'(component) * 4'd6 + 4'(above_row)] <= {beat_samples[7], beat_samples[6]};
-    end
   end
 
   always_ff @(posedge clk) begin
@@ -397,7 +457,6 @@ module ccp_unit_writer
           above_row <= 3'd0;
           above_word <= base_above_word;
           carry_count <= base_above_lane;
-          carry <= prefill;
         end
         if (part == PART_LUMA && ring_row == 7'd79) begin
           part <= PART_LUMA_ABOVE;
@@ -427,7 +486,7 @@ module ccp_unit_writer
         above_row <= next_above_row;
         above_word <= base_above_word;
         carry_count <= base_above_lane;
-        carry <= prefill;
+        carry <= '0;
         if (component && above_row == 3'd5) begin
           part <= PART_LUMA;
           luma_column <= base_column;
diff --git a/rtl/ccp_xbar.sv b/rtl/ccp_xbar.sv
index 3390244..9794870 100644
--- a/rtl/ccp_xbar.sv
+++ b/rtl/ccp_xbar.sv
@@ -44,6 +44,13 @@ module ccp_xbar
   output logic                          win_rd_valid,
   output logic [31:0]                   win_rd_data,
 
+  input  logic                          merge_req_valid,     // unit writer's reads, chroma only
+  input  logic [4:0]                    merge_req_bank,
+  input  logic [7:0]                    merge_req_addr,
+  output logic                          merge_gnt,
+  output logic                          merge_rd_valid,
+  output logic [31:0]                   merge_rd_data,
+
   output logic [BANKS-1:0]              bank_ce,
   output logic [BANKS-1:0]              bank_we,
   output logic [BANKS-1:0][7:0]         bank_addr,
@@ -59,10 +66,12 @@ module ccp_xbar
   logic [BANKS-1:0]                  bank_rw_gnt;
   logic [BANKS-1:0][UNIT_LANES-1:0]  bank_uw_gnt;
   logic [BANKS-1:0]                  bank_win_gnt;
+  logic [BANKS-1:0]                  bank_merge_gnt;
   logic [BANKS-1:0][31:0]            return_data;
 
-  // Front-end lanes read luma only, statistics lanes and the return writer
-  // chroma only, so their hits are formed only where they can land.
+  // Front-end lanes read luma only, statistics lanes, the return writer and
+  // the unit writer's merge reads chroma only, so their hits are formed only
+  // where they can land.
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     localparam bit LUMA = bank < LUMA_BANKS;
 
@@ -71,6 +80,7 @@ module ccp_xbar
     logic                   rw_hit;
     logic [UNIT_LANES-1:0]  uw_hit;
     logic                   win_hit;
+    logic                   merge_hit;
 
     always_comb begin
       for (int lane = 0; lane < FE_LANES; lane++) begin
@@ -86,6 +96,7 @@ module ccp_xbar
 
     assign rw_hit = !LUMA && rw_req_valid && rw_req_bank == 5'(bank);
     assign win_hit = win_req_valid && win_req_bank == 5'(bank);
+    assign merge_hit = !LUMA && merge_req_valid && merge_req_bank == 5'(bank);
 
     ccp_xbar_bank u_xbar_bank (
       .clk         (clk),
@@ -106,11 +117,14 @@ module ccp_xbar
       .win_we      (win_req_we),
       .win_addr    (win_req_addr),
       .win_wdata   (win_req_wdata),
+      .merge_hit   (merge_hit),
+      .merge_addr  (merge_req_addr),
       .fe_gnt      (bank_fe_gnt[bank]),
       .st_gnt      (bank_st_gnt[bank]),
       .rw_gnt      (bank_rw_gnt[bank]),
       .uw_gnt      (bank_uw_gnt[bank]),
       .win_gnt     (bank_win_gnt[bank]),
+      .merge_gnt   (bank_merge_gnt[bank]),
       .bank_ce     (bank_ce[bank]),
       .bank_we     (bank_we[bank]),
       .bank_addr   (bank_addr[bank]),
@@ -127,12 +141,14 @@ module ccp_xbar
     rw_gnt = 1'b0;
     uw_gnt = '0;
     win_gnt = 1'b0;
+    merge_gnt = 1'b0;
     for (int bank = 0; bank < BANKS; bank++) begin
       fe_gnt = fe_gnt | bank_fe_gnt[bank];
       st_gnt = st_gnt | bank_st_gnt[bank];
       rw_gnt = rw_gnt | bank_rw_gnt[bank];
       uw_gnt = uw_gnt | bank_uw_gnt[bank];
       win_gnt = win_gnt | bank_win_gnt[bank];
+      merge_gnt = merge_gnt | bank_merge_gnt[bank];
     end
   end
 
@@ -148,6 +164,8 @@ module ccp_xbar
   logic [2:0][2:0]                     rw_track_bank;
   logic [2:0]                          win_track_valid;
   logic [2:0][4:0]                     win_track_bank;
+  logic [2:0]                          merge_track_valid;
+  logic [2:0][2:0]                     merge_track_bank;
 
   logic [FE_LANES-1:0][3:0]         fe_granted_bank;
   logic [STATS_LANES-1:0][2:0]      st_granted_bank;
@@ -166,11 +184,13 @@ module ccp_xbar
       st_track_valid <= '0;
       rw_track_valid <= '0;
       win_track_valid <= '0;
+      merge_track_valid <= '0;
     end else begin
       fe_track_valid <= {fe_track_valid[1:0], fe_gnt};
       st_track_valid <= {st_track_valid[1:0], st_gnt};
       rw_track_valid <= {rw_track_valid[1:0], rw_gnt & ~rw_req_we};
       win_track_valid <= {win_track_valid[1:0], win_gnt & ~win_req_we};
+      merge_track_valid <= {merge_track_valid[1:0], merge_gnt};
     end
   end
 
@@ -184,6 +204,7 @@ module ccp_xbar
     st_track_bank <= {st_track_bank[1:0], st_granted_bank};
     rw_track_bank <= {rw_track_bank[1:0], 3'(rw_req_bank - 5'(CB_BANK))};
     win_track_bank <= {win_track_bank[1:0], win_req_bank};
+    merge_track_bank <= {merge_track_bank[1:0], 3'(merge_req_bank - 5'(CB_BANK))};
   end
 
   // OP SELECTION
@@ -217,11 +238,16 @@ module ccp_xbar
     for (int bank = 0; bank < BANKS; bank++) begin
       win_rd_data = win_rd_data | ({32{win_track_bank[2] == 5'(bank)}} & return_data[bank]);
     end
+    merge_rd_data = '0;
+    for (int bank = 0; bank < CHROMA_BANKS; bank++) begin
+      merge_rd_data = merge_rd_data | ({32{merge_track_bank[2] == 3'(bank)}} & chroma_return[bank]);
+    end
   end
 
   assign fe_rd_valid = fe_track_valid[2];
   assign st_rd_valid = st_track_valid[2];
   assign rw_rd_valid = rw_track_valid[2];
   assign win_rd_valid = win_track_valid[2];
+  assign merge_rd_valid = merge_track_valid[2];
 
 endmodule
diff --git a/rtl/ccp_xbar_bank.sv b/rtl/ccp_xbar_bank.sv
index abeb5bd..0f373ef 100644
--- a/rtl/ccp_xbar_bank.sv
+++ b/rtl/ccp_xbar_bank.sv
@@ -21,12 +21,15 @@ module ccp_xbar_bank
   input  logic                         win_we,
   input  logic [7:0]                   win_addr,
   input  logic [31:0]                  win_wdata,
+  input  logic                         merge_hit,
+  input  logic [7:0]                   merge_addr,
 
   output logic [FE_LANES-1:0]          fe_gnt,
   output logic [STATS_LANES-1:0]       st_gnt,
   output logic                         rw_gnt,
   output logic [UNIT_LANES-1:0]        uw_gnt,
   output logic                         win_gnt,
+  output logic                         merge_gnt,
 
   output logic                         bank_ce,
   output logic                         bank_we,
@@ -44,6 +47,7 @@ module ccp_xbar_bank
   logic take_rw;
   logic take_uw;
   logic take_win;
+  logic take_merge;
 
   assign fe_any = |fe_hit;
   assign st_any = |st_hit;
@@ -52,6 +56,7 @@ module ccp_xbar_bank
   assign take_rw = rw_hit & ~fe_any & ~st_any;
   assign take_uw = uw_any & ~fe_any & ~st_any & ~rw_hit;
   assign take_win = win_hit & ~fe_any & ~st_any & ~rw_hit & ~uw_any;
+  assign take_merge = merge_hit & ~fe_any & ~st_any & ~rw_hit & ~uw_any & ~win_hit;
 
   // Lanes of one requester never name the same bank in a cycle, so at most
   // one bit of each grant vector is set and the selection below is one-hot.
@@ -60,6 +65,7 @@ module ccp_xbar_bank
   assign rw_gnt = take_rw;
   assign uw_gnt = uw_hit & {UNIT_LANES{take_uw}};
   assign win_gnt = take_win;
+  assign merge_gnt = take_merge;
 
   // REQUEST SELECTION
   logic        request_any;
@@ -67,11 +73,11 @@ module ccp_xbar_bank
   logic [7:0]  request_addr;
   logic [31:0] request_wdata;
 
-  assign request_any = fe_any | st_any | rw_hit | uw_any | win_hit;
+  assign request_any = fe_any | st_any | rw_hit | uw_any | win_hit | merge_hit;
   assign request_we = (take_rw & rw_we) | take_uw | (take_win & win_we);
 
   always_comb begin
-    request_addr = ({8{take_rw}} & rw_addr) | ({8{take_win}} & win_addr);
+    request_addr = ({8{take_rw}} & rw_addr) | ({8{take_win}} & win_addr) | ({8{take_merge}} & merge_addr);
     request_wdata = ({32{take_rw}} & rw_wdata) | ({32{take_win}} & win_wdata);
     for (int lane = 0; lane < FE_LANES; lane++) begin
       request_addr = request_addr | ({8{fe_gnt[lane]}} & fe_addr[lane]);
