// Arbiter, request register and return register of one bank.
module ccp_xbar_bank
  import ccp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_core,
  input  logic                         scan_en,

  input  logic [FE_LANES-1:0]          fe_hit,
  input  logic [FE_LANES-1:0][7:0]     fe_addr,
  input  logic [STATS_LANES-1:0]       st_hit,
  input  logic [STATS_LANES-1:0][7:0]  st_addr,
  input  logic                         rw_hit,
  input  logic                         rw_we,
  input  logic [7:0]                   rw_addr,
  input  logic [31:0]                  rw_wdata,
  input  logic [UNIT_LANES-1:0]        uw_hit,
  input  logic [UNIT_LANES-1:0][7:0]   uw_addr,
  input  logic [UNIT_LANES-1:0][31:0]  uw_wdata,
  input  logic                         win_hit,
  input  logic                         win_we,
  input  logic [7:0]                   win_addr,
  input  logic [31:0]                  win_wdata,

  output logic [FE_LANES-1:0]          fe_gnt,
  output logic [STATS_LANES-1:0]       st_gnt,
  output logic                         rw_gnt,
  output logic [UNIT_LANES-1:0]        uw_gnt,
  output logic                         win_gnt,

  output logic                         bank_ce,
  output logic                         bank_we,
  output logic [7:0]                   bank_addr,
  output logic [31:0]                  bank_wdata,
  input  logic [31:0]                  bank_rdata,
  output logic [31:0]                  return_data
);

  // FIXED PRIORITY
  logic fe_any;
  logic st_any;
  logic uw_any;
  logic take_st;
  logic take_rw;
  logic take_uw;
  logic take_win;

  assign fe_any = |fe_hit;
  assign st_any = |st_hit;
  assign uw_any = |uw_hit;
  assign take_st = st_any & ~fe_any;
  assign take_rw = rw_hit & ~fe_any & ~st_any;
  assign take_uw = uw_any & ~fe_any & ~st_any & ~rw_hit;
  assign take_win = win_hit & ~fe_any & ~st_any & ~rw_hit & ~uw_any;

  // Lanes of one requester never name the same bank in a cycle, so at most
  // one bit of each grant vector is set and the selection below is one-hot.
  assign fe_gnt = fe_hit;
  assign st_gnt = st_hit & {STATS_LANES{take_st}};
  assign rw_gnt = take_rw;
  assign uw_gnt = uw_hit & {UNIT_LANES{take_uw}};
  assign win_gnt = take_win;

  // REQUEST SELECTION
  logic        request_any;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;

  assign request_any = fe_any | st_any | rw_hit | uw_any | win_hit;
  assign request_we = (take_rw & rw_we) | take_uw | (take_win & win_we);

  always_comb begin
    request_addr = ({8{take_rw}} & rw_addr) | ({8{take_win}} & win_addr);
    request_wdata = ({32{take_rw}} & rw_wdata) | ({32{take_win}} & win_wdata);
    for (int lane = 0; lane < FE_LANES; lane++) begin
      request_addr = request_addr | ({8{fe_gnt[lane]}} & fe_addr[lane]);
    end
    for (int lane = 0; lane < STATS_LANES; lane++) begin
      request_addr = request_addr | ({8{st_gnt[lane]}} & st_addr[lane]);
    end
    for (int lane = 0; lane < UNIT_LANES; lane++) begin
      request_addr = request_addr | ({8{uw_gnt[lane]}} & uw_addr[lane]);
      request_wdata = request_wdata | ({32{uw_gnt[lane]}} & uw_wdata[lane]);
    end
  end

  // RQ REGISTER
  always_ff @(posedge clk) begin
    if (rst_core) begin
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
    end else begin
      bank_ce <= request_any;
      bank_we <= request_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_addr <= request_addr;
    bank_wdata <= request_wdata;
  end

  // RT REGISTER
  // The return register is loaded through its own clock gate rather than a
  // load-enable mux, so nothing but wire lies between rd_out and its D pins.
  logic read_pending;
  logic return_clk;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bank_ce & ~bank_we;
    end
  end

  ccp_clkgate u_return_gate (
    .clk         (clk),
    .enable      (read_pending | rst_core),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_data <= bank_rdata;
  end

endmodule
