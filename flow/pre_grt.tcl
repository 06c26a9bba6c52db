# ------------------------------------------------------------------------------
# pre_grt.tcl        Layer shares, old markers and hold margin
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Layer adjustments
# ------------------------------------------------------------------------------
# The router already takes the straps, rails and macro obstructions off each
# layer, so the adjustment only holds back what detailed routing loses to pin
# access and via landings. A gcell edge keeps a whole number of tracks, so on
# M6 and M7 (9 tracks a gcell) any share from 12% to 22% leaves 7.
#
# M2 and M3 reach the pins of every cell and take 400 to 500 via landings per
# mm of track. M4 and M5 carry macro and port pins at the edges only, and 110
# to 240 landings per mm. M6 and M7 carry no pins and under 80 landings per mm.
# Over the tags M6 is the only layer that runs east to west, and the detailed
# router filled 80% of its free tracks there with no violation, so it keeps 8
# of 9 tracks.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# ------------------------------------------------------------------------------
# Overflow markers
# ------------------------------------------------------------------------------
# A route without overflow writes no congestion report and leaves the markers
# of an earlier route in place, so both are cleared before this stage routes.
file delete {*}[glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt]
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}

# ------------------------------------------------------------------------------
# Hold margin
# ------------------------------------------------------------------------------
# The clock tree step left no margin, and the ECO round mends hold on
# parasitics extracted as sign-off extracts them, so global routing mends only
# the ends that miss by more than 5 ps. Its estimate read the fill inputs
# 10.7 ps and the other register inputs 3.9 ps worse than sign-off at the
# median (layout of release 1.1), and at -1 ps it added 490 to 944 cells on
# trials of the RTL of release 1.3.
set ::env(HOLD_SLACK_MARGIN) -5

# Options of the router's own that hold the repair to ends that miss
if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}
