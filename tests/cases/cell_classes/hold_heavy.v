// ------------------------------------------------------------------------------
// hold_heavy.v          hold cells of every end kind, spares and fill
// ------------------------------------------------------------------------------
module tours_ipb (clk_l2, scan_en, fill_data, scan_in, scan_out, flag);
  input clk_l2;
  input scan_en;
  input [1:0] fill_data;
  input scan_in;
  output scan_out;
  output flag;
  wire fill_data_0_buffered;
  wire fill_data_1_buffered;
  wire fill_data_0_held;
  wire scan_in_buffered;
  wire first_q;
  wire first_q_held;
  wire first_q_held_again;
  wire second_q;
  wire second_q_held;
  wire second_q_inverted;
  wire flag_held;
  wire spare_output;
  wire spare_low;
  wire tie_low;

  // Port buffers, the first sized to an HB master by repair
  HB1xp67_ASAP7_75t_R input1 (.A(fill_data[0]), .Y(fill_data_0_buffered));
  BUFx2_ASAP7_75t_R input2 (.A(fill_data[1]), .Y(fill_data_1_buffered));
  BUFx2_ASAP7_75t_R input3 (.A(scan_in), .Y(scan_in_buffered));

  // Fill data input
  HB1xp67_ASAP7_75t_R hold1 (.A(fill_data_0_buffered), .Y(fill_data_0_held));
  SDFHx1_ASAP7_75t_R \u_core.u_fill.g_entry[0].data_q[0]$_DFF_P_  (.CLK(clk_l2), .D(fill_data_0_held),
    .QN(first_q), .SE(scan_en), .SI(scan_in_buffered));

  // Scan link through two hold cells, the second resized to a buffer
  HB1xp67_ASAP7_75t_R hold2 (.A(first_q), .Y(first_q_held));
  BUFx2_ASAP7_75t_R hold3 (.A(first_q_held), .Y(first_q_held_again));
  SDFHx1_ASAP7_75t_R \u_core.u_fill.g_entry[0].data_q[1]$_DFF_P_  (.CLK(clk_l2), .D(fill_data_1_buffered),
    .QN(second_q), .SE(scan_en), .SI(first_q_held_again));

  // Macro input
  HB2xp67_ASAP7_75t_R hold4 (.A(second_q), .Y(second_q_held));
  INVx1_ASAP7_75t_R _000001_ (.A(second_q_held), .Y(second_q_inverted));
  TIELOx1_ASAP7_75t_R tie1 (.L(tie_low));
  fakeram7_256x32 \u_core.u_filter.u_ram.u_ram  (.clk(clk_l2), .ce_in(tie_low), .we_in(tie_low),
    .addr_in({8'b0}), .wd_in({31'b0, second_q_inverted}), .rd_out());

  // Output port
  HB1xp67_ASAP7_75t_R hold5 (.A(second_q), .Y(flag_held));
  BUFx2_ASAP7_75t_R output1 (.A(flag_held), .Y(flag));
  BUFx2_ASAP7_75t_R output2 (.A(second_q), .Y(scan_out));

  // Spare and physical cells, none of them in the block's count
  TIELOx1_ASAP7_75t_R spare_0_tie_lo (.L(spare_low));
  INVx1_ASAP7_75t_R spare_0_1 (.A(spare_low), .Y(spare_output));
  SDFHx1_ASAP7_75t_R spare_0_2 (.CLK(spare_low), .D(spare_low), .SE(spare_low), .SI(spare_low));
  TAPCELL_ASAP7_75t_R TAP_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_0_0 ();
  DECAPx1_ASAP7_75t_R FILLER_0_1 ();
endmodule
