// Window claim against the unit writer's merge, on the RTL of both modules.
module interlock_check
  import ccp_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_port,
  input  logic                         rst_core,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [11:0]                  reg_addr,
  input  logic [31:0]                  reg_wdata,
  input  logic                         win_gnt,
  input  logic                         win_rd_valid,
  input  logic [31:0]                  win_rd_data,
  input  logic                         merge_valid,
  input  logic [4:0]                   merge_bank,
  input  logic [7:0]                   merge_addr,
  input  logic                         status_busy,
  input  logic [1:0]                   status_queued,
  input  logic [1:0]                   status_units,
  input  logic                         status_return,
  input  logic [31:0]                  block_cycles,
  input  logic [31:0]                  block_count,
  input  logic                         error_descriptor,
  input  logic                         error_reserved,
  input  logic [79:0]                  unit_data,
  input  logic                         unit_valid,
  input  logic [UNIT_LANES-1:0]        gnt,
  input  logic                         merge_gnt,
  input  logic [31:0]                  merge_rd_data,
  input  logic                         unit_release
);
  logic                        reg_ack;
  logic [31:0]                 reg_rdata;
  logic                        win_req_valid;
  logic [4:0]                  win_req_bank;
  logic [7:0]                  win_req_addr;
  logic                        win_req_we;
  logic [31:0]                 win_req_wdata;
  logic                        window_claim;
  logic                        control_hold;
  logic                        unit_ready;
  logic [UNIT_LANES-1:0]       req_valid;
  logic [UNIT_LANES-1:0][4:0]  req_bank;
  logic [UNIT_LANES-1:0][7:0]  req_addr;
  logic [UNIT_LANES-1:0][31:0] req_wdata;
  logic                        merge_req_valid;
  logic [4:0]                  merge_req_bank;
  logic [7:0]                  merge_req_addr;
  logic                        merge_rd_valid;
  logic                        merge_busy;
  logic [2:0]                  units_complete;
  logic                        next_above_complete;
  logic [2:0]                  read_track;

  ccp_regs u_regs (
    .clk (clk), .rst_port (rst_port), .rst_core (rst_core),
    .reg_req (reg_req), .reg_we (reg_we), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .win_req_valid (win_req_valid), .win_req_bank (win_req_bank), .win_req_addr (win_req_addr),
    .win_req_we (win_req_we), .win_req_wdata (win_req_wdata), .win_gnt (win_gnt),
    .win_rd_valid (win_rd_valid), .win_rd_data (win_rd_data),
    .merge_valid (merge_valid), .merge_bank (merge_bank), .merge_addr (merge_addr),
    .window_claim (window_claim), .unit_merge_busy (merge_busy),
    .control_hold (control_hold), .status_busy (status_busy), .status_queued (status_queued),
    .status_units (status_units), .status_return (status_return), .block_cycles (block_cycles),
    .block_count (block_count), .error_descriptor (error_descriptor), .error_reserved (error_reserved)
  );

  ccp_unit_writer u_unit_writer (
    .clk (clk), .rst_port (rst_port), .rst_core (rst_core),
    .unit_data (unit_data), .unit_valid (unit_valid), .unit_ready (unit_ready),
    .req_valid (req_valid), .req_bank (req_bank), .req_addr (req_addr), .req_wdata (req_wdata), .gnt (gnt),
    .merge_req_valid (merge_req_valid), .merge_req_bank (merge_req_bank), .merge_req_addr (merge_req_addr),
    .merge_gnt (merge_gnt), .merge_rd_valid (merge_rd_valid), .merge_rd_data (merge_rd_data),
    .merge_busy (merge_busy), .window_claim (window_claim),
    .units_complete (units_complete), .next_above_complete (next_above_complete), .unit_release (unit_release)
  );

  // crossbar: grants only to requests, the read returns three cycles after its grant
  always_ff @(posedge clk) begin
    if (rst_core) read_track <= '0;
    else read_track <= {read_track[1:0], merge_gnt};
  end
  assign merge_rd_valid = read_track[2];

  // a window write granted, and the merge between its read grant and its write grant
  logic read_open;                                              // read granted, merged word not yet granted
  always_ff @(posedge clk) begin
    if (rst_core) read_open <= 1'b0;
    else if (merge_gnt) read_open <= 1'b1;
    else if (u_unit_writer.merge_staged && gnt[0]) read_open <= 1'b0;
  end

  logic [5:0] phases;                                           // request, three return cycles, held, staged

  assign phases = {u_unit_writer.merge_staged, u_unit_writer.merge_held, read_track, u_unit_writer.merge_request};

  logic initial_step = 1'b1;
  always_ff @(posedge clk) initial_step <= 1'b0;

  always_comb begin
    assume (!(gnt & ~req_valid));
    assume (!(merge_gnt && !merge_req_valid));
    assume (!(win_gnt && !win_req_valid));
    if (initial_step) assume (rst_core && rst_port);
  end

  always_ff @(posedge clk) begin
    if (!initial_step && !rst_core) begin
      assert (!(u_regs.state == 2'd1 && merge_busy));           // STATE_WINDOW and a merge open
      assert (!(win_gnt && read_open));                          // window write inside a merge
      assert (!(win_gnt && merge_gnt));

      // supporting invariants
      assert (!(u_regs.state == 2'd1 && !window_claim));
      assert ((phases & (phases - 6'd1)) == 6'd0);
      assert (merge_busy == (phases != 6'd0));
      assert (read_open == (phases[4:1] != 4'd0 || phases[5]));
    end
  end
endmodule
