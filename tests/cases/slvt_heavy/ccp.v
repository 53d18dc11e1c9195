// Four of seven cells are SLVT, so the share check must fail on this netlist.
module ccp (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  INVx2_ASAP7_75t_SL u_inv2 (.A(n3), .Y(n4));
  BUFx2_ASAP7_75t_L u_buf2 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n5), .QN(n6));
  INVx1_ASAP7_75t_R u_out (.A(n6), .Y(y));
endmodule
