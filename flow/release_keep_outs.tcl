# ------------------------------------------------------------------------------
# release_keep_outs.tcl   Density keep-outs off before legalization
# ------------------------------------------------------------------------------

# The legalizer takes a partial blockage for a full one and moves the channel
# logic out of it. The keep-outs have already held the global placement to
# their density, so they are removed here.
set block [ord::get_db_block]
set released 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
        incr released
    }
}
puts "Keep-outs: $released released before legalization"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Placed with the rest of the rows, so that legalization finds them room
source [file join [file dirname [info script]] spare_cells.tcl]
