# ------------------------------------------------------------------------------
# pre_grt.tcl        Layer adjustments and hold margin on global routes
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------
# The gap between the tag macros and the data row carries every horizontal
# route of the tag band. At the platform's 25%, 20 of its M4 and M6 edges ran a
# track over the derated capacity, and 12 at 20%, each with free tracks left
# for the detailed router. Those two layers are derated by 20%.
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------
# The clock tree step left 10 ps in hand, so on global routes only real misses
# are mended. A margin just under zero stops the repair from padding every end
# that meets hold narrowly, which added over 1,000 cells at 5 ps.
set ::env(HOLD_SLACK_MARGIN) -1
