// Hand-written input of scripts/compare_netlists.py: the netlist before
module tiny (a, b, clk, si, se, y);
  input a;
  input b;
  input clk;
  input si;
  input se;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_R g1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L g2 (.A(n1), .Y(n2));
  SDFHx1_ASAP7_75t_L r1 (.CLK(clk), .D(n2), .SE(se), .SI(si), .QN(y));
endmodule
