# ------------------------------------------------------------------------------
# eco.tcl            Timing repair round on the routed block
# ------------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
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

# The routed block's parasitics come from the session of the hand-off SPEF, which
# extracts it as sign-off does. The kit has one set of extraction rules, so
# both corners read the same file.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/SS.spef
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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# A spare keeps the cell of the spare plan, which it carries as the property
# spare_master. The clock tree step's repair may resize the spare flops and
# clock gates, which stay free of dont_touch until the tree is built: on the
# layout of 6ac2242 it had made the filter group's ICGx3 an ICGx1. Each spare
# gets its planned cell back here, and every spare is dont_touch from here on.
set spares 0
set spares_restored 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set planned [odb::dbStringProperty_find $inst spare_master]
    if {$planned eq "NULL"} {
        error "ECO: spare [$inst getName] has no spare_master property"
    }
    incr spares
    if {[[$inst getMaster] getName] ne [$planned getValue]} {
        $inst setDoNotTouch 0
        replace_cell [$inst getName] [$planned getValue]
        incr spares_restored
        puts "ECO: spare [$inst getName] given back [$planned getValue]"
    }
    $inst setDoNotTouch 1
}
if {$spares == 0} {
    error "ECO: no spare cells found"
}
puts "ECO: $spares_restored of $spares spare cells given back their planned cell"

repair_design_helper
# Setup is aimed at HOLD_SETUP_MARGIN, on parasitics that equal sign-off's
set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Clock gate recovery
# ------------------------------------------------------------------------------
# The clock tree step leaves many clock gates large and SLVT. On the layout of
# release 1.3 the 106 SLVT gates took 0.083 mW more at the workload than the
# same gates in LVT and 0.11 mW more than in RVT, and the 93 ICGx6p67DC 0.20 mW
# more than ICGx3 RVT (sign-off's activity and parasitics, the cells swapped
# in one session). The DC gates' clock pin takes 5.75 fF against 2.13 fF for
# ICGx1 to ICGx5, which the leaf that feeds them pays. An SLVT ICGx6p67DC made
# LVT clocks its registers about 6 ps later at SS, and made RVT 18 ps later,
# and its enable then needs up to 45 ps more of setup. Each gate therefore
# takes the gate cell of least power, at its own threshold or a higher one,
# under which no pin of the gate and of the cells below it (through buffers,
# inverters and other gates) falls under VT_RECOVERY_FLOOR of setup slack where
# it was above, no sink's clock arrival at the slow corner moves by more than
# gate_shift_max ps and no sink's clock slew grows past 60 ps there. Power is
# the timer's, at the clock's own activity, of the gate, the cell that drives
# its clock pin and the cells that it drives. This runs ahead of the round's
# hold repair, which mends the ends that a later clock leaves short. The gates
# so changed are placed and routed again with the other changed cells below.
set ::gate_shift_max 8.0
proc gate_tree {net} {
    set cells {}
    set clock_pins {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        lappend cells [$inst getName]
        set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
        set passes [expr {[string match ICG* $master]
                          || ($lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]))}]
        if {!$passes} {
            lappend clock_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lassign [gate_tree [$out getNet]] more_cells more_pins
                lappend cells {*}$more_cells
                lappend clock_pins {*}$more_pins
            }
        }
    }
    return [list $cells $clock_pins]
}

proc gate_state {pins clock_pins} {
    set state {}
    foreach pin $pins {
        lappend state [get_property $pin slack_max]
    }
    set clocks {}
    foreach pin $clock_pins {
        lappend clocks [get_property $pin arrival_max] [get_property $pin slew_max]
    }
    return [list $state $clocks]
}

proc slack_held {old new limit} {
    if {$new eq "" || $new eq "INF" || $old eq "" || $old eq "INF"} {
        return [expr {$new eq $old || $new eq "INF" || $new eq ""}]
    }
    return [expr {$new >= min($old, $limit)}]
}

proc gate_fits {before after} {
    lassign $before state clocks
    lassign $after new_state new_clocks
    foreach setup $state new_setup $new_state {
        if {![slack_held $setup $new_setup $::env(VT_RECOVERY_FLOOR)]} {
            return 0
        }
    }
    foreach {arrival slew} $clocks {new_arrival new_slew} $new_clocks {
        if {abs($new_arrival - $arrival) > $::gate_shift_max || $new_slew > max(60.0, $slew)} {
            return 0
        }
    }
    return 1
}

# Power of cells, in W, by the timer's own model at the clock's activity
proc cells_power {names} {
    set total 0.0
    foreach name $names {
        set total [expr {$total + [lindex [sta::instance_power [get_cells $name] [sta::cmd_scene]] 3]}]
    }
    return $total
}

set gate_sizes {ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC}
set gates_changed 0
set gates_tried 0
set gates_saved 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICG[^_]+)_ASAP7_75t_(SL|L|R)$} $master -> size threshold]} continue
    if {[$inst isDoNotTouch]} continue
    set out "NULL"
    set feed "NULL"
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set out [$iterm getNet]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
            set feed [$iterm getNet]
        }
    }
    if {$out eq "NULL"} continue
    # The gate, the cell that drives its clock pin and the cells it drives
    set neighbours [list [$inst getName]]
    foreach net [list $out $feed] {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set name [[$iterm getInst] getName]
            if {$name ni $neighbours} {
                lappend neighbours $name
            }
        }
    }
    lassign [gate_tree $out] cells clock_pins
    set pins [get_pins -of_objects [get_cells [list [$inst getName] {*}$cells]]]
    set gate_before [gate_state $pins $clock_pins]
    incr gates_tried
    # Every gate cell at the gate's threshold or a higher one, least power first
    set start_power [cells_power $neighbours]
    set ranked {}
    foreach vt [lrange {R L SL} 0 [lsearch -exact {R L SL} $threshold]] {
        foreach candidate $gate_sizes {
            set cell ${candidate}_ASAP7_75t_$vt
            if {$cell eq $master || [get_lib_cells -quiet */$cell] eq ""} continue
            replace_cell [$inst getName] $cell
            lappend ranked [list [cells_power $neighbours] $cell]
        }
    }
    set kept $master
    set kept_power $start_power
    foreach entry [lsort -real -index 0 $ranked] {
        lassign $entry power cell
        if {$power >= $start_power} break
        replace_cell [$inst getName] $cell
        if {[gate_fits $gate_before [gate_state $pins $clock_pins]]} {
            set kept $cell
            set kept_power $power
            break
        }
    }
    replace_cell [$inst getName] $kept
    if {$kept ne $master} {
        incr gates_changed
        set gates_saved [expr {$gates_saved + $start_power - $kept_power}]
        puts "ECO: clock gate [$inst getName] $master -> $kept"
    }
}
puts [format "ECO: %d of %d clock gates changed, %.4f mW less at the clock's activity" \
          $gates_changed $gates_tried [expr {$gates_saved * 1e3}]]

# A later clock below the gates moves the registers' mean arrival, from which
# the port budgets count, so the constraints are read again
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Early leaves of the port registers
# ------------------------------------------------------------------------------
# On the extracted wires of the layout of f04030e, two small leaves of the
# free branch clocked 13 port registers 33 to 35 ps ahead of the registers'
# mean at SS, where the clock tree step had read 13 ps on the placement's
# wires. A buffered leaf whose port registers lie more than ECO_PORT_EARLY
# ahead gets one more buffer before its driver, about 25 ps at SS, ahead of
# hold repair. Sign-off's functional mode holds scan_en low, so it is held
# here while the port registers are found.
set_case_analysis 0 [get_ports scan_en]
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        dict set port_registers [get_full_name [$pin instance]] 1
    }
}
foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {![$pin is_top_level_port]} {
            dict set port_registers [get_full_name [$pin instance]] 1
        }
    }
}
unset_case_analysis [get_ports scan_en]

# Earliest and latest port register of each leaf at SS, against the mean
proc port_leaves {port_registers} {
    set registers {}
    set leaves [dict create]
    dict for {pin time} [dict get [::clock_arrival::sinks clk_l2] slow] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        lappend registers $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            dict lappend leaves [[$inst findITerm CLK] getNet] $time
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set offsets [dict create]
    dict for {net times} $leaves {
        dict set offsets $net [list [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
                                    [expr {[tcl::mathfunc::max {*}$times] - $mean}]]
    }
    return $offsets
}

set microns [$block getDbUnitsPerMicron]
foreach {net offsets} [port_leaves $port_registers] {
    if {[lindex $offsets 0] >= -$::env(ECO_PORT_EARLY)} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
        error [format "ECO: leaf %s is %.1f ps early behind %s, which is no buffer" \
                   [$net getName] [lindex $offsets 0] [[$driver getMaster] getName]]
    }
    set box [$driver getBBox]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list [$driver getName]/A] \
        -buffer_name port_leaf_delay -net_name port_leaf_delay \
        -location [list [expr {double([$box xMin]) / $microns}] [expr {double([$box yMin]) / $microns}]]
    puts [format "ECO: leaf %s at %+.1f ps, a buffer before %s" [$net getName] [lindex $offsets 0] [$driver getName]]
}
set leaves [dict values [port_leaves $port_registers]]
set earliest [tcl::mathfunc::min {*}[lmap offsets $leaves {lindex $offsets 0}]]
set latest [tcl::mathfunc::max {*}[lmap offsets $leaves {lindex $offsets 1}]]
puts [format "ECO: port registers %+.1f to %+.1f ps from the registers' mean at SS" $earliest $latest]

# On these wires only real hold misses are mended, with the hold cells freed
# as in the clock tree step. With sign-off's parasitics read, the flow's timer
# agreed with sign-off's within 1.0 ps at the macro inputs and 2.0 ps at the
# other ends (layout of release 1.1), so the macros keep no margin of their
# own and every end is aimed ECO_HOLD_AIM past zero. Without the vias'
# resistance in the extraction, sign-off found ends 1.2 ps short at FF at
# that aim on a trial.
if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_AIM)

# Hold must be met on these wires, so here hold repair may take setup down to
# zero, and setup is repaired once more after it. On a trial the margin kept
# by hold repair left fill_id[3] 4.0 ps short of hold at sign-off, because
# its port net also feeds a setup-critical path.
set setup_aim $::env(HOLD_SETUP_MARGIN)
set ::env(HOLD_SETUP_MARGIN) 0

# The clock tree step's extra hold uncertainty at the macro clock pins came in
# with the flow's SDC, and the fill inputs' later minimum delay was read
# afresh from the constraints above
set macro_clock_pins [get_pins {*.u_ram.u_ram/clk *.u_ram.u_regfile/wclk *.u_ram.u_regfile/rclk}]
if {[llength $macro_clock_pins] != 13} {
    error "ECO: found [llength $macro_clock_pins] macro clock pins, expected 13"
}
unset_clock_uncertainty -hold $macro_clock_pins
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

set ::env(SETUP_SLACK_MARGIN) $setup_aim
repair_timing_helper -setup
set ::env(HOLD_SETUP_MARGIN) $setup_aim

# Only new and resized cells move: the others are locked while the rows are
# legalized. A change of threshold alone keeps the cell's footprint, pins and
# wires.
proc same_footprint {old new} {
    return [expr {[regsub {_(SL|L|R)$} $old {}] eq [regsub {_(SL|L|R)$} $new {}]}]
}

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [same_footprint [lindex [dict get $before $name] 0] [[$inst getMaster] getName]]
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
    if {![dict exists $before $name]} {
        dict set moved $name 1
        continue
    }
    lassign [dict get $before $name] master location
    if {$location ne [$inst getLocation] || ![same_footprint $master [[$inst getMaster] getName]]} {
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

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------
# Synthesis and setup repair leave SLVT and LVT cells on paths with far more
# slack than they need, and at SS an SLVT cell leaks about six times as much
# as an LVT one. Each SLVT or LVT cell off the clock network whose pins keep
# VT_RECOVERY_SLACK of setup slack takes the next higher threshold, which has
# the same footprint and pins, and takes its own back if any path through it
# then falls under VT_RECOVERY_FLOOR. A slower cell only adds hold slack.
# Inside the incremental routing session the swaps took the wires of 13,924
# nets with them, so they are made on the routed block, and every net that
# had wires must keep them.
proc clock_cell {inst} {
    set name [get_full_name $inst]
    return [expr {[string match ICG* [get_property $inst ref_name]]
                  || [string match clkbuf* $name] || [string match clkload* $name]
                  || [string match macro_clock* $name]}]
}

source [file join $flow_dir recovery.tcl]
namespace import recovery::worst_setup_slack

set wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr wired
    }
}

set recovered [dict create]
foreach {from to} {SL L L R} {
    dict set recovered $from 0
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {![string match *_ASAP7_75t_$from $master] || [clock_cell $inst]} continue
        if {[worst_setup_slack $inst] < $::env(VT_RECOVERY_SLACK)} continue
        set higher [regsub "_$from\$" $master "_$to"]
        if {[get_lib_cells -quiet */$higher] eq ""} continue
        replace_cell [get_full_name $inst] $higher
        if {[worst_setup_slack $inst] < $::env(VT_RECOVERY_FLOOR)} {
            replace_cell [get_full_name $inst] $master
        } else {
            dict incr recovered $from
        }
    }
}
puts "ECO: [dict get $recovered SL] SLVT cells to LVT, [dict get $recovered L] LVT cells to RVT"

set still_wired 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr still_wired
    }
}
if {$still_wired != $wired} {
    error "ECO: [expr {$wired - $still_wired}] nets lost their wires in the threshold recovery"
}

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
