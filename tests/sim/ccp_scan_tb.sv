`timescale 1ns/1ps
module ccp_scan_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 64;
  localparam logic [PATTERN_BITS-1:0] PATTERN = 64'h3535_0f0f_00ff_5a5a;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  wire unit_ready;
  wire desc_ready;
  wire reg_ack;
  wire ret_ready;
  wire pred_valid;
  wire [31:0] reg_rdata;
  wire [23:0] pred_data;

  // Shift runs at 100 MHz.
  always #5 clk = ~clk;

  ccp dut (
    .clk        (clk),
    .rst_n      (1'b1),
    .unit_data  (80'd0),
    .unit_valid (1'b0),
    .unit_ready (unit_ready),
    .desc_data  (64'd0),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .reg_req    (1'b0),
    .reg_we     (1'b0),
    .reg_addr   (12'd0),
    .reg_wdata  (32'd0),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .ret_data   (40'd0),
    .ret_valid  (1'b0),
    .ret_ready  (ret_ready),
    .pred_data  (pred_data),
    .pred_valid (pred_valid),
    .pred_ready (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN TABLE
  // Two words a chain, its length and the parity of its inversions, as
  // traced from the netlist.
  logic [31:0] table_words [0:2*CHAINS-1];
  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          longest;

  function automatic bit pattern_bit(int chain, int position);
    return PATTERN[(position + 5 * chain) % PATTERN_BITS];
  endfunction

  // SHIFT
  // Inputs change and outputs are read at the falling edge. Bit n is driven
  // after edge start + n and reaches scan_out after edge start + n + L.
  int errors [CHAINS];
  int checked [CHAINS];
  int edges = 0;
  int start;

  always @(posedge clk) edges <= edges + 1;

  initial begin
    string chain_file;
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL no +chains= table");
      $finish;
    end
    $readmemh(chain_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = table_words[2 * chain];
      inverted[chain] = table_words[2 * chain + 1][0];
      errors[chain] = 0;
      checked[chain] = 0;
      if (length[chain] > longest) longest = length[chain];
    end

    @(negedge clk);
    start = edges;
    for (int cycle = 0; cycle <= longest + PATTERN_BITS; cycle++) begin
      if (cycle > 0) @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = edges - start - length[chain];
        if (length[chain] > 0 && position >= 0 && position < PATTERN_BITS) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern_bit(chain, position) ^ inverted[chain])) begin
            if (errors[chain] < 3) begin
              $display("chain %0d: bit %0d read %b after edge %0d, expected %b", chain, position, scan_out[chain],
                       edges, pattern_bit(chain, position) ^ inverted[chain]);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = cycle < PATTERN_BITS ? pattern_bit(chain, cycle) : 1'b0;
      end
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit passed;
        passed = length[chain] > 0 && checked[chain] == PATTERN_BITS && errors[chain] == 0;
        $display("chain %2d  length %5d  %0d of %0d bits after %0d cycles%s  %s", chain, length[chain],
                 checked[chain] - errors[chain], PATTERN_BITS, length[chain], inverted[chain] ? ", inverted" : "",
                 passed ? "PASS" : "FAIL");
        failed += !passed;
      end
      $display("%s scan flush: %0d of %0d chains", failed ? "FAIL" : "PASS", CHAINS - failed, CHAINS);
    end
    $finish;
  end

endmodule
