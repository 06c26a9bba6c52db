// ------------------------------------------------------------------------------
// bad_netlist.v      Netlist far too small for the core
// ------------------------------------------------------------------------------
module tours_ipb (clk_l2);
  input clk_l2;
  fakeram7_64x256 \bank  (
  );
  DFFHQNx1_ASAP7_75t_L \flop  (
  );
endmodule
