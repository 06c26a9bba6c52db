// ============================================================================
// ungated.v
// Toggle flop on an ungated clock
// ============================================================================

module ungated (clk, a, y);
  input clk;
  input a;
  output y;
  wire clk_b;
  wire q;

  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(clk_b));
  DFFHQNx1_ASAP7_75t_L toggle (.CLK(clk_b), .D(q), .QN(q));
  NAND2xp5_ASAP7_75t_L gate (.A(a), .B(q), .Y(y));
endmodule
