// ============================================================================
// slvt_heavy.v
// Netlist with half its standard cells SLVT
// ============================================================================

module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_SL fill_0 ();
  FILLER_ASAP7_75t_SL fill_1 ();
  DECAPx2_ASAP7_75t_SL decap_0 ();
  NAND2xp33_ASAP7_75t_SL g_0 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL g_1 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL g_2 (.A(n2), .Y(n3));
  slvt_stage u_stage (.clk(clk), .d(n3), .q(n4));
  BUFx2_ASAP7_75t_R g_3 (.A(n4), .Y(y));
  fakeram7_256x32 u_ram ();
endmodule

module slvt_stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n;

  INVx2_ASAP7_75t_L g_0 (.A(d), .Y(n));
  DFFHQNx1_ASAP7_75t_L r_0 (.CLK(clk), .D(n), .QN(q));
  OR2x2_ASAP7_75t_SL g_1 (.A(n), .B(n), .Y());
  TIELOx1_ASAP7_75t_R tie_0 (.L());
endmodule
