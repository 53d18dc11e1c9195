// Bank SRAM whose read data leaves one cycle late, for the latency check's failing case.
`timescale 1ns/1ps
module fakeram7_256x32_late (
  output reg  [31:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [31:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  wire [31:0] read_data;

  fakeram7_256x32 u_sram (
    .rd_out  (read_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always @(posedge clk) begin
    rd_out <= read_data;
  end

endmodule
