# ------------------------------------------------------------------------------
# eco_hold.tcl       Hold round on the block that the power round routed
# ------------------------------------------------------------------------------
# The ECO round repairs hold on the routed wires and then routes the nets that
# it changed again, and the power round makes cells smaller and routes their
# nets again, so the ends on those nets see new wires and loads that no hold
# repair has read. This round reads the power round's block with parasitics
# extracted as sign-off extracts them, and mends only the ends that miss hold
# at the fast corner, to ECO_HOLD_AIM, with the hold cells freed and every
# cell of the block locked in place. Only the nets whose pins change are
# routed again. With no end missing, the block is written back unchanged.

set flow_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_power.odb 5_route.sdc
source [file join $flow_dir eco_steps.tcl]

set block [ord::get_db_block]

eco_steps::read_timing $::env(ECO_HOLD_SPEF)

# The clock tree step's extra hold uncertainty at the macro clock pins came in
# with the flow's SDC, as in the ECO round
set macro_clock_pins [get_pins {*.u_ram.u_ram/clk *.u_ram.u_regfile/wclk *.u_ram.u_regfile/rclk}]
if {[llength $macro_clock_pins] != 13} {
    error "ECO hold: found [llength $macro_clock_pins] macro clock pins, expected 13"
}
unset_clock_uncertainty -hold $macro_clock_pins

# ------------------------------------------------------------------------------
# Threshold recovery on the extracted wires
# ------------------------------------------------------------------------------
# The ECO round raised thresholds from VT_RECOVERY_SLACK on wires that it
# estimated, and the power round has since made cells smaller. Here the timer
# reads the routed wires as sign-off does, so each SLVT or LVT cell off the
# clock network whose pins keep VT_FINAL_SLACK of setup slack takes the next
# higher threshold while every path through it and through the cells it
# drives keeps VT_FINAL_FLOOR (recovery.tcl). The change keeps the cell's
# footprint, pins and wires, and a slower cell only adds hold slack, so it is
# made ahead of hold repair and outside the routing session.
source [file join $flow_dir recovery.tcl]
recovery::find_clock_network
set wired [eco_steps::wired_nets]
recovery::raise_thresholds $::env(VT_FINAL_SLACK) $::env(VT_FINAL_FLOOR)
if {[eco_steps::wired_nets] != $wired} {
    error "ECO hold: [expr {$wired - [eco_steps::wired_nets]}] nets lost their wires in the threshold recovery"
}

puts "ECO hold: before the round"
report_worst_slack -max
report_worst_slack -min
set missed [sta::endpoint_violation_count min]
set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "ECO hold: %d ends under zero, worst %.2f ps" $missed $worst]

if {$missed == 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_5_eco_hold.odb
    exit
}

remove_fillers
eco_steps::begin eco_hold

if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_AIM)
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

eco_steps::legalize_new
eco_steps::route_changed

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_5_eco_hold.odb

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $eco_steps::released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts "ECO hold: added [$inst getName] [[$inst getMaster] getName]"
        incr added
    }
}
puts "ECO hold: $added cells added"
