# ------------------------------------------------------------------------------
# eco.tcl            Timing repair round on the routed block
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's own parasitics when their folder is given, else the flow's
# extraction, read once for each corner. The kit has one set of extraction
# rules, so a corner without a file of its own takes the slow one's.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
if {$spef_dir eq ""} {
    set spef_dir $::env(RESULTS_DIR)/5_4_eco_before
    file mkdir $spef_dir
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_dir/SS.spef
}
foreach {corner name} {slow SS fast FF} {
    set spef $spef_dir/$name.spef
    if {![file exists $spef]} {
        set spef $spef_dir/SS.spef
    }
    read_spef -corner $corner $spef
}

puts "ECO: before the round"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ------------------------------------------------------------------------------
# State before the edits
# ------------------------------------------------------------------------------
# Each instance's master and place, and each net's pins, so that the nets
# whose pins change or move can be found afterwards.
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
remove_fillers
file delete $::env(REPORTS_DIR)/congestion_eco.rpt
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
global_route -start_incremental

repair_design_helper
repair_timing_helper -setup

# On extracted wires only real hold misses are mended, with the hold cells
# freed as in the clock tree step. The flow extracts one RC corner and times
# the fast corner on it, so it reads hold a few ps better than sign-off's
# minimum RC, and on it the ends are aimed 5 ps past zero.
if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}
# The macros ask 50 ps of hold at their inputs, and sign-off read those paths
# up to 10 ps worse than this extraction (fill data into the data macros'
# write data, layout of 3af7372). The round keeps 10 ps more there.
set macro_clock_pins [get_pins {*.u_ram.u_ram/clk *.u_ram.u_regfile/wclk *.u_ram.u_regfile/rclk}]
if {[llength $macro_clock_pins] != 13} {
    error "ECO: found [llength $macro_clock_pins] macro clock pins, expected 13"
}
set_clock_uncertainty -hold 18 $macro_clock_pins

set ::env(HOLD_SLACK_MARGIN) [expr {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne "" ? 0 : 5}]
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

# Hold cells drive their loads at the slow corner too, and sign-off found 3 of
# them just over the 320 ps slew limit on the same layout, so the round
# repairs slew again after them, with a margin for the extraction's spread.
# That repair resizes cells on hold paths too (64 on the layout of dc1b522,
# which then missed hold by 4 ps into a data macro), so hold is repaired once
# more after it.
set ::env(SLEW_MARGIN) 10
repair_design_helper
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

# Only new and resized cells move: the others are locked while the rows are
# legalized.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
        dict set moved $name 1
    }
}

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $pins_before $name]
                       || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} {
                set touched 1
                break
            }
        }
    }
    if {$touched} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr changed
    }
}
puts "ECO: [dict size $moved] cells new, resized or moved, $changed nets to route again"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
source $::env(POST_GLOBAL_ROUTE_TCL)

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------
detailed_route \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -droute_end_iter 64 \
    -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ------------------------------------------------------------------------------
# After the round
# ------------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

puts "ECO: after the round"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
