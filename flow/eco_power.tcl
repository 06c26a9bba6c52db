# ------------------------------------------------------------------------------
# eco_power.tcl      Size recovery on the block that the ECO round routed
# ------------------------------------------------------------------------------
# Setup repair sizes buffers and inverters up for the worst path through them
# at that moment, and does not size them back once later moves have given
# those paths slack. This round reads the ECO round's block with parasitics
# extracted as sign-off extracts them, so that its timer reads setup as
# sign-off does, and gives each buffer and inverter off the clock network,
# other than spares, whose pins keep SIZE_RECOVERY_SLACK (ps) of setup slack
# the next smaller size of its function and threshold, and the next after it,
# while every path through the cell and through the cells it drives keeps
# SIZE_RECOVERY_FLOOR and the slew at its loads stays within
# SIZE_RECOVERY_SLEW at SS (recovery.tcl). The resized cells keep their
# place; the nets on their pins are routed again. The hold round that follows
# reads the result extracted afresh and mends the ends that the lighter loads
# leave short of hold.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source [file join $flow_dir eco_steps.tcl]

set block [ord::get_db_block]

eco_steps::read_timing $::env(ECO_POWER_SPEF)

puts "ECO power: before the round"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

remove_fillers
eco_steps::begin eco_power

# ------------------------------------------------------------------------------
# Size recovery
# ------------------------------------------------------------------------------
source [file join $flow_dir recovery.tcl]
recovery::find_clock_network
set resized [recovery::smaller_buffers $::env(SIZE_RECOVERY_SLACK) \
                 $::env(SIZE_RECOVERY_FLOOR) $::env(SIZE_RECOVERY_SLEW)]

puts "ECO power: after the size recovery, on the routed wires"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# Wires of the resized cells
# ------------------------------------------------------------------------------
# A smaller cell is narrower and keeps its origin, so it stays legal in its
# row, but its pins lie elsewhere: every net on its pins is routed again.
set nets [dict create]
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [$net getName] $net
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO power: [dict size $nets] nets on the resized cells' pins"

eco_steps::route_changed

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_4_power.odb
