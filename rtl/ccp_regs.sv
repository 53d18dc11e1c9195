// Register port with its four-phase handshake, the register map and the bank window.
module ccp_regs
  import ccp_pkg::*;
(
  input  logic         clk,
  input  logic         rst_port,
  input  logic         rst_core,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         win_req_valid,
  output logic [4:0]   win_req_bank,
  output logic [7:0]   win_req_addr,
  output logic         win_req_we,
  output logic [31:0]  win_req_wdata,
  input  logic         win_gnt,
  input  logic         win_rd_valid,
  input  logic [31:0]  win_rd_data,

  input  logic         merge_valid,
  input  logic [4:0]   merge_bank,
  input  logic [7:0]   merge_addr,

  output logic         control_hold,
  input  logic         status_busy,
  input  logic [1:0]   status_queued,
  input  logic [1:0]   status_units,
  input  logic         status_return,
  input  logic [31:0]  block_cycles,
  input  logic [31:0]  block_count,
  input  logic         error_descriptor
);

  localparam logic [23:0] ID_CODE = 24'h434350;

  // BOUNDARY REGISTERS
  logic         request;
  logic         request_we;
  logic [11:0]  request_addr;
  logic [31:0]  request_wdata;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_we <= reg_we;
    request_addr <= reg_addr;
    request_wdata <= reg_wdata;
  end

  // ACCESS SEQUENCE
  typedef enum logic [1:0] {
    STATE_IDLE = 2'd0,
    STATE_WINDOW = 2'd1,
    STATE_READ = 2'd2,
    STATE_HOLD = 2'd3
  } state_t;

  state_t       state;
  logic         start;
  logic         window;
  logic         window_bank_valid;
  logic         unmapped;
  logic         register_access;
  logic         window_granted;
  logic         window_done;
  logic         release_ack;

  logic [4:0]   bank_select;
  logic [1:0]   error;
  logic [31:0]  register_value;

  // A request held across the end of reset starts only once the core is out
  // of reset, so it is performed exactly once after it.
  assign start = request && !reg_ack && state == STATE_IDLE && !rst_core;
  assign window = request_addr[11:8] == 4'h1;
  assign window_bank_valid = bank_select < 5'(BANKS);
  assign unmapped = window ? !window_bank_valid : request_addr > 12'h006;
  assign register_access = start && !(window && window_bank_valid);
  assign window_done = (state == STATE_WINDOW && window_granted && request_we) || (state == STATE_READ && win_rd_valid);
  assign release_ack = state == STATE_HOLD && !request;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start && window && window_bank_valid) begin
            state <= STATE_WINDOW;
          end else if (start) begin
            state <= STATE_HOLD;
          end
        end
        STATE_WINDOW: begin
          if (window_granted && request_we) begin
            state <= STATE_HOLD;
          end else if (window_granted) begin
            state <= STATE_READ;
          end
        end
        STATE_READ: begin
          if (win_rd_valid) begin
            state <= STATE_HOLD;
          end
        end
        default: begin
          if (!request) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      reg_ack <= 1'b0;
    end else if (register_access || window_done) begin
      reg_ack <= 1'b1;
    end else if (release_ack) begin
      reg_ack <= 1'b0;
    end
  end

  // BANK WINDOW
  // The grant comes back late from the bank arbiters, so it is registered
  // before the state and the acknowledge see it, and the request is dropped
  // for that one cycle. A read still loads reg_rdata three cycles after its
  // request register.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      window_granted <= 1'b0;
    end else begin
      window_granted <= win_gnt;
    end
  end

  // A window access to the word under a return-writer merge waits until the
  // merge is written, so the window write lands after it.
  assign win_req_valid = state == STATE_WINDOW && !window_granted &&
                         !(merge_valid && merge_bank == bank_select && merge_addr == request_addr[7:0]);
  assign win_req_bank = bank_select;
  assign win_req_addr = request_addr[7:0];
  assign win_req_we = request_we;
  assign win_req_wdata = request_wdata;

  // REGISTER MAP
  always_comb begin
    case (request_addr)
      12'h000: register_value = {ID_CODE, 8'(STAT_MACS)};
      12'h001: register_value = {31'd0, control_hold};
      12'h002: register_value = {26'd0, status_return, status_units, status_queued, status_busy};
      12'h003: register_value = block_cycles;
      12'h004: register_value = block_count;
      12'h005: register_value = {30'd0, error};
      12'h006: register_value = {27'd0, bank_select};
      default: register_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_access && !request_we) begin
      reg_rdata <= register_value;
    end else if (state == STATE_READ && win_rd_valid) begin
      reg_rdata <= win_rd_data;
    end
  end

  // CONTROL, BANK_SELECT AND ERROR
  logic register_write;

  assign register_write = register_access && request_we;

  always_ff @(posedge clk) begin
    if (rst_core) begin
      control_hold <= 1'b0;
      bank_select <= '0;
      error <= '0;
    end else begin
      if (register_write && request_addr == 12'h001) begin
        control_hold <= request_wdata[0];
      end
      if (register_write && request_addr == 12'h006) begin
        bank_select <= request_wdata[4:0];
      end
      if (register_write && request_addr == 12'h005) begin
        error <= error & ~request_wdata[1:0];
      end
      if (error_descriptor) begin
        error[0] <= 1'b1;
      end
      if (register_access && unmapped) begin
        error[1] <= 1'b1;
      end
    end
  end

endmodule
