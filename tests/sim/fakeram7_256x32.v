// Behavioural model of the bank SRAM for the project's own Icarus runs.
`timescale 1ns/1ps
module fakeram7_256x32 (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [31:0] memory [0:255];
  integer word;

  // An unknown enable, or an unknown write enable or address while enabled,
  // may have written any word, so the whole array becomes unknown.
  always @(posedge clk) begin
    if (ce_in === 1'bx || ce_in === 1'bz || (ce_in && (^we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= 32'bx;
      end
      rd_out <= 32'bx;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 32'bx;
    end
  end

endmodule
