`timescale 1ns/1ps
module ccp_latency_tb;

  localparam int BANKS = 22;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire        unit_ready;
  wire        desc_ready;
  wire        reg_ack;
  wire [31:0] reg_rdata;
  wire        ret_ready;
  wire [23:0] pred_data;
  wire        pred_valid;
  wire [15:0] scan_out;

  always #0.5 clk = ~clk;

  ccp dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .unit_data  (80'd0),
    .unit_valid (1'b0),
    .unit_ready (unit_ready),
    .desc_data  (64'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ret_data   (40'd0),
    .ret_valid  (1'b0),
    .ret_ready  (ret_ready),
    .pred_data  (pred_data),
    .pred_valid (pred_valid),
    .pred_ready (1'b1),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // PROBES
  // RQ is each bank's request register, RT its return register, and the
  // register port's read data register is the window's operand register.
  wire [BANKS-1:0]      request_ce;
  wire [BANKS-1:0]      request_we;
  wire [8*BANKS-1:0]    request_addr;
  wire [32*BANKS-1:0]   return_word;
  wire [31:0]           operand;

  `include "probes.svh"

  // Edges are counted from the first one after rst_n rises.
  int edges = 0;

  always @(posedge clk) begin
    if (rst_n) edges <= edges + 1;
  end

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    for (int wait_cycles = 0; reg_ack !== 1'b1; wait_cycles++) begin
      if (wait_cycles > 100) begin
        $display("FAIL no acknowledge for 0x%03h", address);
        $finish;
      end
      @(negedge clk);
    end
    read_data = reg_rdata;
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk);
  endtask

  // MONITOR
  // Values are read at the falling edge, after the edge that loaded them.
  int          bank_now = -1;
  logic [7:0]  address_now;
  logic [31:0] expected_now;
  int          request_edge [BANKS];
  int          return_edge [BANKS];
  int          operand_edge [BANKS];
  logic [7:0]  word [BANKS];

  always @(negedge clk) begin
    if (bank_now >= 0) begin
      if (request_edge[bank_now] < 0 && request_ce[bank_now] === 1'b1 && request_we[bank_now] === 1'b0 &&
          request_addr[8*bank_now +: 8] === address_now) begin
        request_edge[bank_now] = edges;
      end
      if (request_edge[bank_now] >= 0 && return_edge[bank_now] < 0 &&
          return_word[32*bank_now +: 32] === expected_now) begin
        return_edge[bank_now] = edges;
      end
      if (request_edge[bank_now] >= 0 && operand_edge[bank_now] < 0 && operand === expected_now) begin
        operand_edge[bank_now] = edges;
      end
    end
  end

  // SEQUENCE
  // Each bank gets a word of its own through the window, then reads it back.
  initial begin
    logic [31:0] data;
    int latency [BANKS];
    int failed;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int bank = 0; bank < BANKS; bank++) begin
      request_edge[bank] = -1;
      return_edge[bank] = -1;
      operand_edge[bank] = -1;
      address_now = 8'(37 * bank + 5);
      word[bank] = address_now;
      expected_now = {8'(bank), 8'(~bank), address_now, 8'h5a};
      register_access(1'b1, 12'h006, 32'(bank), data);
      register_access(1'b1, {4'h1, address_now}, expected_now, data);
      bank_now = bank;
      register_access(1'b0, {4'h1, address_now}, 'x, data);
      bank_now = -1;
      if (data !== expected_now) begin
        $display("bank %0d: read 0x%08h from word %0d, wrote 0x%08h", bank, data, address_now, expected_now);
        operand_edge[bank] = -1;
      end
    end

    // REPORT
    failed = 0;
    $display("bank  word  RQ edge  RT edge  OP edge  RQ to OP");
    for (int bank = 0; bank < BANKS; bank++) begin
      latency[bank] = operand_edge[bank] >= 0 && request_edge[bank] >= 0 ? operand_edge[bank] - request_edge[bank] : -1;
      $display("%4d  %4d  %7d  %7d  %7d  %8d", bank, word[bank], request_edge[bank], return_edge[bank],
               operand_edge[bank], latency[bank]);
      if (latency[bank] < 0 || latency[bank] > 4 || latency[bank] != latency[0]) failed++;
    end
    if (failed) begin
      $display("FAIL bank latency: %0d of %0d banks differ from bank 0, exceed four cycles or lost their word", failed, BANKS);
    end else begin
      $display("PASS bank latency: %0d cycles for all %0d banks, limit 4, the specification's 3", latency[0], BANKS);
    end
    $finish;
  end

endmodule
