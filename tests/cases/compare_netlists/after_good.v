// Hand-written input of scripts/compare_netlists.py: flavor swaps, the
// inverter resized to a clock inverter, and two buffers on the scan input,
// which the check must pass
module tiny (a, b, clk, si, se, y);
  input a;
  input b;
  input clk;
  input si;
  input se;
  output y;
  wire n1;
  wire n2;
  wire eco_net_0;
  wire eco_net_1;
  NAND2xp5_ASAP7_75t_SL g1 (.A(a), .B(b), .Y(n1));
  CKINVDCx8_ASAP7_75t_R g2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R eco_0 (.A(si), .Y(eco_net_0));
  BUFx2_ASAP7_75t_R eco_1 (.A(eco_net_0), .Y(eco_net_1));
  SDFHx1_ASAP7_75t_SL r1 (.CLK(clk), .D(n2), .SE(se), .SI(eco_net_1), .QN(y));
endmodule
