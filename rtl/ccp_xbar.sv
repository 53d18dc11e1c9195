// Bank crossbar with one arbiter per bank and the return selection per requester lane.
module ccp_xbar
  import ccp_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_core,
  input  logic                          scan_en,

  input  logic [FE_LANES-1:0]           fe_req_valid,
  input  logic [FE_LANES-1:0][4:0]      fe_req_bank,
  input  logic [FE_LANES-1:0][7:0]      fe_req_addr,
  output logic [FE_LANES-1:0]           fe_gnt,
  output logic [FE_LANES-1:0]           fe_rd_valid,
  output logic [FE_LANES-1:0][31:0]     fe_rd_data,

  input  logic [STATS_LANES-1:0]        st_req_valid,
  input  logic [STATS_LANES-1:0][4:0]   st_req_bank,
  input  logic [STATS_LANES-1:0][7:0]   st_req_addr,
  output logic [STATS_LANES-1:0]        st_gnt,
  output logic [STATS_LANES-1:0]        st_rd_valid,
  output logic [STATS_LANES-1:0][31:0]  st_rd_data,

  input  logic                          rw_req_valid,
  input  logic [4:0]                    rw_req_bank,
  input  logic [7:0]                    rw_req_addr,
  input  logic                          rw_req_we,
  input  logic [31:0]                   rw_req_wdata,
  output logic                          rw_gnt,
  output logic                          rw_rd_valid,
  output logic [31:0]                   rw_rd_data,

  input  logic [UNIT_LANES-1:0]         uw_req_valid,
  input  logic [UNIT_LANES-1:0][4:0]    uw_req_bank,
  input  logic [UNIT_LANES-1:0][7:0]    uw_req_addr,
  input  logic [UNIT_LANES-1:0][31:0]   uw_req_wdata,
  output logic [UNIT_LANES-1:0]         uw_gnt,

  input  logic                          win_req_valid,
  input  logic [4:0]                    win_req_bank,
  input  logic [7:0]                    win_req_addr,
  input  logic                          win_req_we,
  input  logic [31:0]                   win_req_wdata,
  output logic                          win_gnt,
  output logic                          win_rd_valid,
  output logic [31:0]                   win_rd_data,

  output logic [BANKS-1:0]              bank_ce,
  output logic [BANKS-1:0]              bank_we,
  output logic [BANKS-1:0][7:0]         bank_addr,
  output logic [BANKS-1:0][31:0]        bank_wdata,
  input  logic [BANKS-1:0][31:0]        bank_rdata
);

  localparam int CHROMA_BANKS = BANKS - LUMA_BANKS;

  // PER-BANK ARBITERS
  logic [BANKS-1:0][FE_LANES-1:0]    bank_fe_gnt;
  logic [BANKS-1:0][STATS_LANES-1:0] bank_st_gnt;
  logic [BANKS-1:0]                  bank_rw_gnt;
  logic [BANKS-1:0][UNIT_LANES-1:0]  bank_uw_gnt;
  logic [BANKS-1:0]                  bank_win_gnt;
  logic [BANKS-1:0][31:0]            return_data;

  // Front-end lanes read luma only, statistics lanes and the return writer
  // chroma only, so their hits are formed only where they can land.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam bit LUMA = bank < LUMA_BANKS;

    logic [FE_LANES-1:0]    fe_hit;
    logic [STATS_LANES-1:0] st_hit;
    logic                   rw_hit;
    logic [UNIT_LANES-1:0]  uw_hit;
    logic                   win_hit;

    always_comb begin
      for (int lane = 0; lane < FE_LANES; lane++) begin
        fe_hit[lane] = LUMA && fe_req_valid[lane] && fe_req_bank[lane] == 5'(bank);
      end
      for (int lane = 0; lane < STATS_LANES; lane++) begin
        st_hit[lane] = !LUMA && st_req_valid[lane] && st_req_bank[lane] == 5'(bank);
      end
      for (int lane = 0; lane < UNIT_LANES; lane++) begin
        uw_hit[lane] = uw_req_valid[lane] && uw_req_bank[lane] == 5'(bank);
      end
    end

    assign rw_hit = !LUMA && rw_req_valid && rw_req_bank == 5'(bank);
    assign win_hit = win_req_valid && win_req_bank == 5'(bank);

    ccp_xbar_bank u_xbar_bank (
      .clk         (clk),
      .rst_core    (rst_core),
      .scan_en     (scan_en),
      .fe_hit      (fe_hit),
      .fe_addr     (fe_req_addr),
      .st_hit      (st_hit),
      .st_addr     (st_req_addr),
      .rw_hit      (rw_hit),
      .rw_we       (rw_req_we),
      .rw_addr     (rw_req_addr),
      .rw_wdata    (rw_req_wdata),
      .uw_hit      (uw_hit),
      .uw_addr     (uw_req_addr),
      .uw_wdata    (uw_req_wdata),
      .win_hit     (win_hit),
      .win_we      (win_req_we),
      .win_addr    (win_req_addr),
      .win_wdata   (win_req_wdata),
      .fe_gnt      (bank_fe_gnt[bank]),
      .st_gnt      (bank_st_gnt[bank]),
      .rw_gnt      (bank_rw_gnt[bank]),
      .uw_gnt      (bank_uw_gnt[bank]),
      .win_gnt     (bank_win_gnt[bank]),
      .bank_ce     (bank_ce[bank]),
      .bank_we     (bank_we[bank]),
      .bank_addr   (bank_addr[bank]),
      .bank_wdata  (bank_wdata[bank]),
      .bank_rdata  (bank_rdata[bank]),
      .return_data (return_data[bank])
    );
  end

  // LANE GRANTS
  always_comb begin
    fe_gnt = '0;
    st_gnt = '0;
    rw_gnt = 1'b0;
    uw_gnt = '0;
    win_gnt = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      fe_gnt = fe_gnt | bank_fe_gnt[bank];
      st_gnt = st_gnt | bank_st_gnt[bank];
      rw_gnt = rw_gnt | bank_rw_gnt[bank];
      uw_gnt = uw_gnt | bank_uw_gnt[bank];
      win_gnt = win_gnt | bank_win_gnt[bank];
    end
  end

  // GRANTED BANK PER LANE
  // Each read lane carries the bank it was granted through RQ, SRAM and RT,
  // so the OP stage knows which return register holds its word.
  logic [2:0][FE_LANES-1:0]            fe_track_valid;
  logic [1:0][FE_LANES-1:0][3:0]       fe_track_bank;
  logic [FE_LANES-1:0][LUMA_BANKS-1:0] fe_track_select;   // one-hot, RT stage
  logic [2:0][STATS_LANES-1:0]         st_track_valid;
  logic [2:0][STATS_LANES-1:0][2:0]    st_track_bank;
  logic [2:0]                          rw_track_valid;
  logic [2:0][2:0]                     rw_track_bank;
  logic [2:0]                          win_track_valid;
  logic [2:0][4:0]                     win_track_bank;

  logic [FE_LANES-1:0][3:0]         fe_granted_bank;
  logic [STATS_LANES-1:0][2:0]      st_granted_bank;

  for (genvar lane = 0; lane < FE_LANES; lane++) begin : g_fe_lane
    assign fe_granted_bank[lane] = fe_req_bank[lane][3:0];
  end

  for (genvar lane = 0; lane < STATS_LANES; lane++) begin : g_st_lane
    assign st_granted_bank[lane] = 3'(st_req_bank[lane] - 5'(CB_BANK));
  end

  always_ff @(posedge clk) begin
    if (rst_core) begin
      fe_track_valid <= '0;
      st_track_valid <= '0;
      rw_track_valid <= '0;
      win_track_valid <= '0;
    end else begin
      fe_track_valid <= {fe_track_valid[1:0], fe_gnt};
      st_track_valid <= {st_track_valid[1:0], st_gnt};
      rw_track_valid <= {rw_track_valid[1:0], rw_gnt & ~rw_req_we};
      win_track_valid <= {win_track_valid[1:0], win_gnt & ~win_req_we};
    end
  end

  // The front-end bank is decoded to one-hot during SRAM, so the 16 to 1
  // selection in OP starts from flops instead of a compare.
  always_ff @(posedge clk) begin
    fe_track_bank <= {fe_track_bank[0], fe_granted_bank};
    for (int lane = 0; lane < FE_LANES; lane++) begin
      fe_track_select[lane] <= LUMA_BANKS'(1) << fe_track_bank[1][lane];
    end
    st_track_bank <= {st_track_bank[1:0], st_granted_bank};
    rw_track_bank <= {rw_track_bank[1:0], 3'(rw_req_bank - 5'(CB_BANK))};
    win_track_bank <= {win_track_bank[1:0], win_req_bank};
  end

  // OP SELECTION
  // Each lane decodes its tracked bank and ORs the selected return registers.
  logic [LUMA_BANKS-1:0][31:0]   luma_return;
  logic [CHROMA_BANKS-1:0][31:0] chroma_return;

  assign luma_return = return_data[LUMA_BANKS-1:0];
  assign chroma_return = return_data[BANKS-1:LUMA_BANKS];

  always_comb begin
    for (int lane = 0; lane < FE_LANES; lane++) begin
      logic [LUMA_BANKS-1:0] select;
      select = fe_track_select[lane];
      fe_rd_data[lane] = '0;
      for (int bank = 0; bank < LUMA_BANKS; bank++) begin
        fe_rd_data[lane] = fe_rd_data[lane] | ({32{select[bank]}} & luma_return[bank]);
      end
    end
    for (int lane = 0; lane < STATS_LANES; lane++) begin
      st_rd_data[lane] = '0;
      for (int bank = 0; bank < CHROMA_BANKS; bank++) begin
        st_rd_data[lane] = st_rd_data[lane] | ({32{st_track_bank[2][lane] == 3'(bank)}} & chroma_return[bank]);
      end
    end
    rw_rd_data = '0;
    for (int bank = 0; bank < CHROMA_BANKS; bank++) begin
      rw_rd_data = rw_rd_data | ({32{rw_track_bank[2] == 3'(bank)}} & chroma_return[bank]);
    end
    win_rd_data = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      win_rd_data = win_rd_data | ({32{win_track_bank[2] == 5'(bank)}} & return_data[bank]);
    end
  end

  assign fe_rd_valid = fe_track_valid[2];
  assign st_rd_valid = st_track_valid[2];
  assign rw_rd_valid = rw_track_valid[2];
  assign win_rd_valid = win_track_valid[2];

endmodule
