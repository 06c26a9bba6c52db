# ------------------------------------------------------------------------------
# ungated.sdc             clock and load of the ungated case (ps, fF)
# ------------------------------------------------------------------------------
create_clock -name clk -period 1000 [get_ports clk]
set_load 4.0 [get_ports y]
