# ------------------------------------------------------------------------------
# tapcell.tcl        Row cuts around macros, taps and end caps
# ------------------------------------------------------------------------------

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
if {$tap_master eq "NULL" || [$tap_master getType] ne "CORE_WELLTAP"} {
    error "tapcell.tcl: $::env(TAP_CELL_NAME) is not a well tap"
}

# Rows stop 1 um short of a macro side, so that hold buffers can sit close to
# its pins, and two rows short of its top and bottom.
set halo_x 1.0
set halo_y 0.54

tapcell \
    -distance        25 \
    -tapcell_master  [$tap_master getName] \
    -endcap_master   [$tap_master getName] \
    -halo_width_x    $halo_x \
    -halo_width_y    $halo_y

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
puts "Tapcell: $taps taps and end caps of [$tap_master getName]"
