// Chroma cross-component prediction block: banks, crossbar and the block pipeline.
module ccp
  import ccp_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [79:0] unit_data,
  input  logic        unit_valid,
  output logic        unit_ready,

  input  logic [63:0] desc_data,
  input  logic        desc_valid,
  output logic        desc_ready,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic [39:0] ret_data,
  input  logic        ret_valid,
  output logic        ret_ready,

  output logic [23:0] pred_data,
  output logic        pred_valid,
  input  logic        pred_ready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET
  // The port reset clears the handshake flops one cycle before the core
  // reset clears the rest, so no ready is high while its logic is in reset.
  logic rst_port;
  logic rst_core;

  always_ff @(posedge clk) begin
    rst_port <= ~rst_n;
    rst_core <= rst_port;
  end

  // SCAN
  // Chains are stitched after placement; the outputs are driven there.
  assign scan_out = '0;

  // CROSSBAR REQUESTERS
  logic [FE_LANES-1:0]             fe_req_valid;
  logic [FE_LANES-1:0][4:0]        fe_req_bank;
  logic [FE_LANES-1:0][7:0]        fe_req_addr;
  logic [FE_LANES-1:0]             fe_gnt;
  logic [FE_LANES-1:0]             fe_rd_valid;
  logic [FE_LANES-1:0][31:0]       fe_rd_data;

  logic [STATS_LANES-1:0]          st_req_valid;
  logic [STATS_LANES-1:0][4:0]     st_req_bank;
  logic [STATS_LANES-1:0][7:0]     st_req_addr;
  logic [STATS_LANES-1:0]          st_gnt;
  logic [STATS_LANES-1:0]          st_rd_valid;
  logic [STATS_LANES-1:0][31:0]    st_rd_data;

  logic                            rw_req_valid;
  logic [4:0]                      rw_req_bank;
  logic [7:0]                      rw_req_addr;
  logic                            rw_req_we;
  logic [31:0]                     rw_req_wdata;
  logic                            rw_gnt;
  logic                            rw_rd_valid;
  logic [31:0]                     rw_rd_data;

  logic [UNIT_LANES-1:0]           uw_req_valid;
  logic [UNIT_LANES-1:0][4:0]      uw_req_bank;
  logic [UNIT_LANES-1:0][7:0]      uw_req_addr;
  logic [UNIT_LANES-1:0][31:0]     uw_req_wdata;
  logic [UNIT_LANES-1:0]           uw_gnt;

  logic                            win_req_valid;
  logic [4:0]                      win_req_bank;
  logic [7:0]                      win_req_addr;
  logic                            win_req_we;
  logic [31:0]                     win_req_wdata;
  logic                            win_gnt;
  logic                            win_rd_valid;
  logic [31:0]                     win_rd_data;

  // BANK PINS
  logic [BANKS-1:0]                bank_ce;
  logic [BANKS-1:0]                bank_we;
  logic [BANKS-1:0][7:0]           bank_addr;
  logic [BANKS-1:0][31:0]          bank_wdata;
  logic [BANKS-1:0][31:0]          bank_rdata;

  // BLOCK CONTROL
  logic                            control_hold;
  logic                            status_busy;
  logic [1:0]                      status_queued;
  logic [1:0]                      status_units;
  logic [31:0]                     block_cycles;
  logic [31:0]                     block_count;
  logic                            error_descriptor;

  logic [2:0]                      units_complete;
  logic                            next_above_complete;
  logic                            unit_release;

  logic                            rw_block_push;
  descriptor_t                     rw_block_desc;
  unit_base_t                      rw_block_base;
  logic                            rw_block_returned;
  logic                            rw_last_beat;
  logic                            rw_return_awaited;
  logic                            rw_merge_valid;
  logic [4:0]                      rw_merge_bank;
  logic [7:0]                      rw_merge_addr;

  logic                            fe_cmd_valid;
  pass_t                           fe_cmd_pass;
  descriptor_t                     fe_cmd_desc;
  unit_base_t                      fe_cmd_base;
  logic                            fe_cmd_ready;
  logic                            fe_pass_done;

  logic                            cls_count_zero;

  logic                            stats_clear;
  logic                            stats_done;
  logic                            solver_start;
  logic                            solver_model7;
  logic                            solver_done;

  logic                            apply_start;
  descriptor_t                     apply_desc;
  logic                            apply_flat;
  logic [1:0]                      apply_tag;
  logic                            apply_first_beat;
  logic                            apply_done;

  // FRONT END TO CLASSIFIER
  logic [1:0]                      fe_valid;
  logic                            fe_ready;
  logic [1:0][5:0][TERM_BITS-1:0]  fe_terms;
  logic [1:0]                      fe_chroma_index;
  logic [7:0]                      fe_chroma_addr;
  logic [1:0]                      fe_chroma_lane;
  logic                            fe_last;

  // CLASSIFIER TO STATISTICS AND LANES
  logic                            st_valid;
  logic                            st_ready;
  logic [5:0][TERM_BITS-1:0]       st_terms;
  logic                            st_group;
  logic [1:0]                      st_chroma_index;
  logic [7:0]                      st_chroma_addr;
  logic [1:0]                      st_chroma_lane;
  logic                            st_last;

  logic [1:0]                      ap_valid;
  logic                            ap_ready;
  logic [1:0][5:0][TERM_BITS-1:0]  ap_terms;
  logic [1:0]                      ap_group;
  logic                            ap_last;

  // STATISTICS TO SOLVER TO LANES
  logic [1:0][41:0][ACC_BITS-1:0]  stats_sums;
  logic [1:0][1:0][6:0][COEF_BITS-1:0] coefficients;

  // REGISTER PORT AND WINDOW
  ccp_regs u_regs (
    .clk              (clk),
    .rst_port         (rst_port),
    .rst_core         (rst_core),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .win_req_valid    (win_req_valid),
    .win_req_bank     (win_req_bank),
    .win_req_addr     (win_req_addr),
    .win_req_we       (win_req_we),
    .win_req_wdata    (win_req_wdata),
    .win_gnt          (win_gnt),
    .win_rd_valid     (win_rd_valid),
    .win_rd_data      (win_rd_data),
    .merge_valid      (rw_merge_valid),
    .merge_bank       (rw_merge_bank),
    .merge_addr       (rw_merge_addr),
    .control_hold     (control_hold),
    .status_busy      (status_busy),
    .status_queued    (status_queued),
    .status_units     (status_units),
    .status_return    (rw_return_awaited),
    .block_cycles     (block_cycles),
    .block_count      (block_count),
    .error_descriptor (error_descriptor)
  );

  // SEQUENCER
  ccp_sequencer u_sequencer (
    .clk                 (clk),
    .rst_port            (rst_port),
    .rst_core            (rst_core),
    .desc_data           (desc_data),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .control_hold        (control_hold),
    .status_busy         (status_busy),
    .status_queued       (status_queued),
    .status_units        (status_units),
    .block_cycles        (block_cycles),
    .block_count         (block_count),
    .error_descriptor    (error_descriptor),
    .units_complete      (units_complete),
    .next_above_complete (next_above_complete),
    .unit_release        (unit_release),
    .rw_block_push       (rw_block_push),
    .rw_block_desc       (rw_block_desc),
    .rw_block_invalid    (),
    .rw_block_base       (rw_block_base),
    .rw_block_returned   (rw_block_returned),
    .rw_last_beat        (rw_last_beat),
    .fe_cmd_valid        (fe_cmd_valid),
    .fe_cmd_pass         (fe_cmd_pass),
    .fe_cmd_desc         (fe_cmd_desc),
    .fe_cmd_base         (fe_cmd_base),
    .fe_cmd_ready        (fe_cmd_ready),
    .fe_pass_done        (fe_pass_done),
    .cls_count_zero      (cls_count_zero),
    .stats_clear         (stats_clear),
    .stats_done          (stats_done),
    .solver_start        (solver_start),
    .solver_model7       (solver_model7),
    .solver_done         (solver_done),
    .apply_start         (apply_start),
    .apply_desc          (apply_desc),
    .apply_flat          (apply_flat),
    .apply_tag           (apply_tag),
    .apply_first_beat    (apply_first_beat),
    .apply_done          (apply_done)
  );

  // UNIT WRITER
  ccp_unit_writer u_unit_writer (
    .clk                 (clk),
    .rst_port            (rst_port),
    .rst_core            (rst_core),
    .unit_data           (unit_data),
    .unit_valid          (unit_valid),
    .unit_ready          (unit_ready),
    .req_valid           (uw_req_valid),
    .req_bank            (uw_req_bank),
    .req_addr            (uw_req_addr),
    .req_wdata           (uw_req_wdata),
    .gnt                 (uw_gnt),
    .units_complete      (units_complete),
    .next_above_complete (next_above_complete),
    .unit_release        (unit_release)
  );

  // RETURN WRITER
  ccp_return_writer u_return_writer (
    .clk             (clk),
    .rst_port        (rst_port),
    .rst_core        (rst_core),
    .ret_data        (ret_data),
    .ret_valid       (ret_valid),
    .ret_ready       (ret_ready),
    .req_valid       (rw_req_valid),
    .req_bank        (rw_req_bank),
    .req_addr        (rw_req_addr),
    .req_we          (rw_req_we),
    .req_wdata       (rw_req_wdata),
    .gnt             (rw_gnt),
    .rd_valid        (rw_rd_valid),
    .rd_data         (rw_rd_data),
    .block_push      (rw_block_push),
    .block_desc      (rw_block_desc),
    .block_base      (rw_block_base),
    .block_returned  (rw_block_returned),
    .last_beat       (rw_last_beat),
    .return_awaited  (rw_return_awaited),
    .merge_valid     (rw_merge_valid),
    .merge_bank      (rw_merge_bank),
    .merge_addr      (rw_merge_addr)
  );

  // CROSSBAR
  ccp_xbar u_xbar (
    .clk           (clk),
    .rst_core      (rst_core),
    .scan_en       (scan_en),
    .fe_req_valid  (fe_req_valid),
    .fe_req_bank   (fe_req_bank),
    .fe_req_addr   (fe_req_addr),
    .fe_gnt        (fe_gnt),
    .fe_rd_valid   (fe_rd_valid),
    .fe_rd_data    (fe_rd_data),
    .st_req_valid  (st_req_valid),
    .st_req_bank   (st_req_bank),
    .st_req_addr   (st_req_addr),
    .st_gnt        (st_gnt),
    .st_rd_valid   (st_rd_valid),
    .st_rd_data    (st_rd_data),
    .rw_req_valid  (rw_req_valid),
    .rw_req_bank   (rw_req_bank),
    .rw_req_addr   (rw_req_addr),
    .rw_req_we     (rw_req_we),
    .rw_req_wdata  (rw_req_wdata),
    .rw_gnt        (rw_gnt),
    .rw_rd_valid   (rw_rd_valid),
    .rw_rd_data    (rw_rd_data),
    .uw_req_valid  (uw_req_valid),
    .uw_req_bank   (uw_req_bank),
    .uw_req_addr   (uw_req_addr),
    .uw_req_wdata  (uw_req_wdata),
    .uw_gnt        (uw_gnt),
    .win_req_valid (win_req_valid),
    .win_req_bank  (win_req_bank),
    .win_req_addr  (win_req_addr),
    .win_req_we    (win_req_we),
    .win_req_wdata (win_req_wdata),
    .win_gnt       (win_gnt),
    .win_rd_valid  (win_rd_valid),
    .win_rd_data   (win_rd_data),
    .bank_ce       (bank_ce),
    .bank_we       (bank_we),
    .bank_addr     (bank_addr),
    .bank_wdata    (bank_wdata),
    .bank_rdata    (bank_rdata)
  );

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    ccp_bank u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_addr[bank]),
      .wdata (bank_wdata[bank]),
      .rdata (bank_rdata[bank])
    );
  end

  // FRONT END
  ccp_frontend u_frontend (
    .clk             (clk),
    .rst_core        (rst_core),
    .scan_en         (scan_en),
    .cmd_valid       (fe_cmd_valid),
    .cmd_pass        (fe_cmd_pass),
    .cmd_desc        (fe_cmd_desc),
    .cmd_base        (fe_cmd_base),
    .cmd_ready       (fe_cmd_ready),
    .pass_done       (fe_pass_done),
    .req_valid       (fe_req_valid),
    .req_bank        (fe_req_bank),
    .req_addr        (fe_req_addr),
    .gnt             (fe_gnt),
    .rd_valid        (fe_rd_valid),
    .rd_data         (fe_rd_data),
    .out_valid       (fe_valid),
    .out_ready       (fe_ready),
    .out_terms       (fe_terms),
    .out_chroma_index(fe_chroma_index),
    .out_chroma_addr (fe_chroma_addr),
    .out_chroma_lane (fe_chroma_lane),
    .out_last        (fe_last)
  );

  // CLASSIFIER
  ccp_classifier u_classifier (
    .clk              (clk),
    .rst_core         (rst_core),
    .cmd_valid        (fe_cmd_valid),
    .cmd_ready        (fe_cmd_ready),
    .cmd_pass         (fe_cmd_pass),
    .cmd_desc         (fe_cmd_desc),
    .in_valid         (fe_valid),
    .in_ready         (fe_ready),
    .in_terms         (fe_terms),
    .in_chroma_index  (fe_chroma_index),
    .in_chroma_addr   (fe_chroma_addr),
    .in_chroma_lane   (fe_chroma_lane),
    .in_last          (fe_last),
    .count_zero       (cls_count_zero),
    .st_valid         (st_valid),
    .st_ready         (st_ready),
    .st_terms         (st_terms),
    .st_group         (st_group),
    .st_chroma_index  (st_chroma_index),
    .st_chroma_addr   (st_chroma_addr),
    .st_chroma_lane   (st_chroma_lane),
    .st_last          (st_last),
    .ap_valid         (ap_valid),
    .ap_ready         (ap_ready),
    .ap_terms         (ap_terms),
    .ap_group         (ap_group),
    .ap_last          (ap_last)
  );

  // STATISTICS ARRAY
  ccp_stats u_stats (
    .clk              (clk),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .clear            (stats_clear),
    .in_valid         (st_valid),
    .in_ready         (st_ready),
    .in_terms         (st_terms),
    .in_group         (st_group),
    .in_chroma_index  (st_chroma_index),
    .in_chroma_addr   (st_chroma_addr),
    .in_chroma_lane   (st_chroma_lane),
    .in_last          (st_last),
    .req_valid        (st_req_valid),
    .req_bank         (st_req_bank),
    .req_addr         (st_req_addr),
    .gnt              (st_gnt),
    .rd_valid         (st_rd_valid),
    .rd_data          (st_rd_data),
    .done             (stats_done),
    .sums             (stats_sums)
  );

  // SOLVER
  ccp_solver u_solver (
    .clk          (clk),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .start        (solver_start),
    .model7       (solver_model7),
    .sums         (stats_sums),
    .done         (solver_done),
    .coefficients (coefficients)
  );

  // APPLY LANES
  ccp_apply u_apply (
    .clk          (clk),
    .rst_port     (rst_port),
    .rst_core     (rst_core),
    .scan_en      (scan_en),
    .start        (apply_start),
    .desc         (apply_desc),
    .flat         (apply_flat),
    .tag          (apply_tag),
    .coefficients (coefficients),
    .in_valid     (ap_valid),
    .in_ready     (ap_ready),
    .in_terms     (ap_terms),
    .in_group     (ap_group),
    .in_last      (ap_last),
    .first_beat   (apply_first_beat),
    .done         (apply_done),
    .pred_data    (pred_data),
    .pred_valid   (pred_valid),
    .pred_ready   (pred_ready)
  );

endmodule
