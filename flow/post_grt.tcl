# ------------------------------------------------------------------------------
# post_grt.tcl       Stop on global routing overflow
# ------------------------------------------------------------------------------

# The router marks each gcell edge over its derated capacity in this category,
# which is cleared before each stage routes. A later route without overflow
# leaves the markers of an earlier one in place, so a marker left here fails
# the stage even where the last incremental route was clean.
if {![grt::have_routes]} {
    error "post_grt.tcl: no global routes to check"
}
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL" && [$category getMarkerCount] > 0} {
    error "post_grt.tcl: global routing overflowed at [$category getMarkerCount] congestion markers, listed in the congestion reports"
}
puts "Global routing: no gcell edge over its derated capacity"
