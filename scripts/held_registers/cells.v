// One flop, clock gate and OR cell of the kit, for their power at TT.
module cells (
  input  clock,
  input  data,
  input  enable,
  input  tie_low,
  output flop_qn,
  output gated_clock,
  output or_out
);
  SDFHx1_ASAP7_75t_L flop (.CLK(clock), .D(data), .SE(tie_low), .SI(tie_low), .QN(flop_qn));
  ICGx1_ASAP7_75t_R gate (.CLK(clock), .ENA(enable), .SE(tie_low), .GCLK(gated_clock));
  OR2x2_ASAP7_75t_R enable_or (.A(enable), .B(tie_low), .Y(or_out));
endmodule
