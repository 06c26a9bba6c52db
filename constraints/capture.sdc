# ------------------------------------------------------------------------------
# capture.sdc             scan capture mode, both clocks at 100 MHz (ps, fF)
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# Stuck-at capture runs at the shift frequency. At-speed capture of clk_l2 is
# not constrained, so transition patterns must not be applied to this block.
create_clock -name clk_l2 -period 10000.0 [get_ports clk_l2]
create_clock -name pclk   -period 10000.0 [get_ports pclk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------
# Capture holds scan_mode high and scan_en low: every flop takes its functional
# input, every clock gate is open through its test enable and both synchronized
# resets are held inactive, as in shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers, loads and derates
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The macros have a typical view only
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set l2_edge   [at_mean_arrival clk_l2]
set pclk_edge [at_mean_arrival pclk]

# Every port, 40% of its clock's period, as in shift mode. Chains 0 to 6 hold
# clk_l2 flops and chain 7 the pclk flops. Both controls are timed against
# clk_l2.
set l2_scan_in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set l2_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set l2_ports    [concat {dmd_* prom_* fill_* preq_* casc_* cand_* scan_en scan_mode} $l2_scan_in $l2_scan_out]
set pclk_ports  {apb_* scan_in[7] scan_out[7]}

set l2_in    [get_ports -filter "direction == input"  $l2_ports]
set l2_out   [get_ports -filter "direction == output" $l2_ports]
set pclk_in  [get_ports -filter "direction == input"  $pclk_ports]
set pclk_out [get_ports -filter "direction == output" $pclk_ports]

set_input_delay  {*}$l2_edge   -max 4000.0 $l2_in
set_input_delay  {*}$l2_edge   -min 0.0    $l2_in
set_output_delay {*}$l2_edge   -max 4000.0 $l2_out
set_output_delay {*}$l2_edge   -min 0.0    $l2_out
set_input_delay  {*}$pclk_edge -max 4000.0 $pclk_in
set_input_delay  {*}$pclk_edge -min 0.0    $pclk_in
set_output_delay {*}$pclk_edge -max 4000.0 $pclk_out
set_output_delay {*}$pclk_edge -min 0.0    $pclk_out

# ------------------------------------------------------------------------------
# Reset pins
# ------------------------------------------------------------------------------
# rst_l2_n and presetn still reach the first flops of their synchronizers,
# which capture them like any other scan flop. The pins stay asynchronous to
# both clocks, and the bound keeps the wire from the pin short.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_l2_n presetn}]

# ------------------------------------------------------------------------------
# Crossings between pclk and clk_l2
# ------------------------------------------------------------------------------
# The two clocks stay asynchronous in capture, and the flops hold a scanned-in
# state, so the handshake no longer keeps the held words stable. A pattern that
# pulses both clocks must therefore mask every flop that a crossing feeds. The
# bound keeps each word's skew well below one clk_l2 period, as in the other
# modes, and hold between the two unrelated clocks has no meaning.

# Requests and held words, pclk to clk_l2
set pclk_launch [get_pins {u_cfg_cdc.cfg_req*/CLK u_cfg_cdc.snap_req*/CLK u_cfg_cdc.held_*/CLK}]
set_max_delay 1000.0 -ignore_clock_latency -from $pclk_launch -to [get_clocks clk_l2]
set_false_path -hold -from $pclk_launch -to [get_clocks clk_l2]

# Acknowledges, valid flag and counter snapshot, clk_l2 to pclk
set l2_launch [get_pins {u_cfg_cdc.cfg_ack*/CLK u_cfg_cdc.l2_cfg_valid*/CLK u_cfg_cdc.snap_ack*/CLK u_cfg_cdc.snapshot*/CLK}]
set_max_delay 1000.0 -ignore_clock_latency -from $l2_launch -to [get_clocks pclk]
set_false_path -hold -from $l2_launch -to [get_clocks pclk]
