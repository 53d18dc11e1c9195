`timescale 1ns/1ps
module ccp_xstate_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [79:0] unit_data;
  logic        unit_valid = 1'b0;
  logic [63:0] desc_data;
  logic        desc_valid = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [39:0] ret_data;
  logic        ret_valid = 1'b0;
  logic        pred_ready = 1'b1;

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
    .unit_data  (unit_data),
    .unit_valid (unit_valid),
    .unit_ready (unit_ready),
    .desc_data  (desc_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ret_data   (ret_data),
    .ret_valid  (ret_valid),
    .ret_ready  (ret_ready),
    .pred_data  (pred_data),
    .pred_valid (pred_valid),
    .pred_ready (pred_ready),
    .scan_en    (1'b0),
    .scan_in    (16'bx),
    .scan_out   (scan_out)
  );

  // CASE
  logic [79:0] unit_memory [0:1311];
  logic [63:0] descriptor_memory [0:19];
  logic [39:0] return_memory [0:1023];
  logic [15:0] return_count [0:19];
  string       folder;
  int          cycles;

  initial begin
    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/reset/";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4000;
    $readmemh({folder, "unit.hex"}, unit_memory);
    $readmemh({folder, "desc.hex"}, descriptor_memory);
    $readmemh({folder, "ret.hex"}, return_memory);
    $readmemh({folder, "ret_count.hex"}, return_count);
  end

  // Edges are counted from the first one after rst_n falls. Sources update at
  // the falling edge and leave data unknown while valid is low.
  int edges = 0;
  int unit_sent = 0;
  int return_sent = 0;
  int predictions = 0;
  bit started = 1'b0;
  bit unit_taken = 1'b0;

  always @(posedge clk) begin
    edges <= edges + 1;
    unit_taken <= unit_valid && unit_ready === 1'b1;
    if (unit_valid && unit_ready === 1'b1) unit_sent <= unit_sent + 1;
    if (ret_valid && ret_ready === 1'b1) return_sent <= return_sent + 1;
    if (pred_valid === 1'b1 && pred_ready) predictions <= predictions + 1;
  end

  // UNIT SOURCE
  // Every fourth cycle is idle unless a beat is still waiting, so the beats
  // come as light traffic.
  always @(negedge clk) begin
    if (started && unit_sent < 656 && (edges % 4 != 0 || (unit_valid && !unit_taken))) begin
      unit_valid <= 1'b1;
      unit_data <= unit_memory[unit_sent];
    end else begin
      unit_valid <= 1'b0;
      unit_data <= 'x;
    end
  end

  // RETURN SOURCE
  // The first block's chroma goes back once its first prediction is out.
  always @(negedge clk) begin
    if (started && predictions > 0 && return_sent < return_count[0]) begin
      ret_valid <= 1'b1;
      ret_data <= return_memory[return_sent];
    end else begin
      ret_valid <= 1'b0;
      ret_data <= 'x;
    end
  end

  // REGISTER PORT
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(negedge clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 'x;
    while (reg_ack !== 1'b1) @(negedge clk);
    $display("register %s 0x%03h: 0x%08h at edge %0d", write ? "write" : "read", address, write ? data : reg_rdata, edges);
    reg_req = 1'b0;
    reg_we = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0) @(negedge clk);
  endtask

  // UNKNOWN OUTPUTS
  // From the second edge after rst_n falls the handshake outputs are driven
  // by reset, so every later sample must be known. Icarus 13 gives $isunknown
  // of a concatenation as 1 even when every bit is known, so the test is a
  // reduction XOR, which is unknown exactly when some bit is.
  int samples = 0;
  int unknown = 0;

  always @(negedge clk) begin
    if (edges >= 2) begin
      samples++;
      if (^{unit_ready, desc_ready, ret_ready, pred_valid, reg_ack} === 1'bx ||
          (pred_valid === 1'b1 && ^pred_data === 1'bx)) begin
        if (unknown < 10) begin
          $display("unknown after edge %0d: unit_ready %b desc_ready %b ret_ready %b pred_valid %b reg_ack %b pred_data %h",
                   edges, unit_ready, desc_ready, ret_ready, pred_valid, reg_ack, pred_data);
        end
        unknown++;
      end
    end
  end

  // SEQUENCE
  initial begin
    reg_we = 'x;
    reg_addr = 'x;
    reg_wdata = 'x;
    desc_data = 'x;
    unit_data = 'x;
    ret_data = 'x;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    started = 1'b1;
    $display("rst_n rises after edge %0d", edges);

    register_access(1'b0, 12'h000, 'x);
    @(negedge clk);
    desc_valid = 1'b1;
    desc_data = descriptor_memory[0];
    do @(posedge clk); while (desc_ready !== 1'b1);
    @(negedge clk);
    desc_valid = 1'b0;
    desc_data = 'x;
    register_access(1'b0, 12'h002, 'x);
    register_access(1'b0, 12'h100, 'x);
  end

  initial begin
    #1;
    while (edges < cycles) @(negedge clk);
    $display("%0d samples from edge 2 to %0d: %0d unit beats, %0d predictions, %0d return beats, %0d unknown",
             samples, edges, unit_sent, predictions, return_sent, unknown);
    $display("%s four-state run", unknown == 0 && samples > 0 ? "XSTATE PASS" : "XSTATE FAIL");
    $finish;
  end

endmodule
