# ------------------------------------------------------------------------------
# eco_steps.tcl      Steps shared by ECOs on a routed database
# ------------------------------------------------------------------------------

# An ECO script sources this file after load_design and imports the queries
# and edits (namespace import eco_steps::*). Its steps run as begin, its own
# edits, join_chains, place_new, repair_new, route_changed and finish.

namespace eval eco_steps {
    variable db          ""
    variable block       ""
    variable stem        eco
    variable released    [dict create]
    variable pins_before [dict create]
    variable new_cells   {}
    variable lib_suffix  _ASAP7_75t_R

    namespace export find_inst pin_of net_of driver_of driver_or_port escaped \
        master_of driver_cell is_sequential output_nets reaches macro_pins \
        new_net add_cell add_register move_pin find_spare use_spare
}

proc eco_steps::net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {
        format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# ------------------------------------------------------------------------------
# State before the edits
# ------------------------------------------------------------------------------
# The released cells and each net's pins are noted, so that released cells
# are never resized, moved or buffered, and the nets whose pins change are
# routed again. The stem names the step's reports.
proc eco_steps::begin {name} {
    variable db    [ord::get_db]
    variable block [ord::get_db_block]
    variable stem  $name
    variable released
    variable pins_before
    set_dont_use $::env(DONT_USE_CELLS)

    foreach inst [$block getInsts] {
        dict set released [$inst getName] 1
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set pins_before [$net getName] [net_pins $net]
    }
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL"} {
        odb::dbMarkerCategory_destroy $category
    }
    global_route -start_incremental
}

# The functional constraints with the built tree's clocks, and one extracted
# SPEF for both corners, since the platform has one set of extraction rules
proc eco_steps::read_timing {spef} {
    uplevel #0 {
        set ::clock_tree_built 1
        read_sdc $::env(FUNC_SDC_FILE)
        set_propagated_clock [all_clocks]
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ------------------------------------------------------------------------------
# Queries on the released netlist
# ------------------------------------------------------------------------------
proc eco_steps::find_inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name"
    }
    return $inst
}

proc eco_steps::pin_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc eco_steps::net_of {inst pin} {
    set net [[pin_of $inst $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc eco_steps::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "ECO: net [$net getName] has no driving cell"
}

# The driving iterm, or nothing for a net driven by a port
proc eco_steps::driver_or_port {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Instance names as the database keeps them, with escaped brackets
proc eco_steps::escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc eco_steps::master_of {inst} {
    return [[$inst getMaster] getName]
}

# The driving cell of a net, which must be of the given function
proc eco_steps::driver_cell {net function} {
    set inst [[driver_of $net] getInst]
    if {![string match "${function}x*" [master_of $inst]]} {
        error "ECO: net [$net getName] is driven by [master_of $inst], expected $function"
    }
    return $inst
}

proc eco_steps::is_sequential {inst} {
    return [regexp {^(SDF|DFF|ICG|fake|TIE)} [master_of $inst]]
}

proc eco_steps::output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Whether a cell's logic cone forward reaches one of the given pins
# (instance/pin names) before any register
proc eco_steps::reaches {inst targets} {
    set seen [dict create]
    set stack [list $inst]
    while {[llength $stack] > 0} {
        set cell [lindex $stack end]
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$cell getName]]} continue
        dict set seen [$cell getName] 1
        foreach net [output_nets $cell] {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                if {[dict exists $targets "[$load getName]/[[$iterm getMTerm] getName]"]} {
                    return 1
                }
                if {![is_sequential $load]} {
                    lappend stack $load
                }
            }
        }
    }
    return 0
}

# Pins of a macro whose names match a pattern, as targets for reaches
proc eco_steps::macro_pins {inst pattern} {
    set pins [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp $pattern $pin]} {
            dict set pins "[$inst getName]/$pin" 1
        }
    }
    return $pins
}

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------
proc eco_steps::new_net {name} {
    variable block
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists"
    }
    $net setSigType SIGNAL
    return $net
}

# A new cell with its inputs on the given nets. The output gets a new net,
# which is returned.
proc eco_steps::add_cell {function name inputs {master ""}} {
    variable db
    variable block
    variable new_cells
    variable lib_suffix
    if {$master eq ""} {
        set master ${function}$lib_suffix
    }
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master eco_$name]
    if {$inst eq "NULL"} {
        error "ECO: cell eco_$name exists"
    }
    lappend new_cells $inst
    foreach {pin net} $inputs {
        [pin_of $inst $pin] connect $net
    }
    set output {}
    foreach mterm [$lib_master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} {
            set output [new_net eco_${name}_out]
            [pin_of $inst [$mterm getName]] connect $output
        }
    }
    return $output
}

# A new scan register named as synthesis names it
proc eco_steps::add_register {name data clock enable {master SDFHx1_ASAP7_75t_R}} {
    variable db
    variable block
    variable new_cells
    set lib_master [$db findMaster $master]
    if {$lib_master eq "NULL"} {
        error "ECO: no master $master"
    }
    set inst [odb::dbInst_create $block $lib_master $name]
    if {$inst eq "NULL"} {
        error "ECO: register $name exists"
    }
    lappend new_cells $inst
    [pin_of $inst D] connect $data
    [pin_of $inst CLK] connect $clock
    [pin_of $inst SE] connect $enable
    set output [new_net "eco_[regsub -all {[^A-Za-z0-9_]} $name _]_qn"]
    [pin_of $inst QN] connect $output
    return $inst
}

# Moves one input pin to another net
proc eco_steps::move_pin {inst pin net} {
    set iterm [pin_of $inst $pin]
    $iterm disconnect
    $iterm connect $net
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# The first spare of a group with the given function (NAND2 takes NAND2x1)
# whose inputs are all still tied and whose outputs are open
proc eco_steps::find_spare {group function} {
    variable block
    set spares {}
    foreach inst [$block getInsts] {
        if {[regexp "^spare_${group}_\[0-9\]+\$" [$inst getName]]
            && [string match "${function}x*" [master_of $inst]]} {
            lappend spares [list [$inst getName] $inst]
        }
    }
    foreach pair [lsort -dictionary -index 0 $spares] {
        set inst [lindex $pair 1]
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_.+_(lo|hi)$} [$net getName]])} {
                set free 0
            }
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            return $inst
        }
    }
    error "ECO: no free $function spare in group $group"
}

# Puts a spare on the given pins and nets. A tied input leaves its tie net,
# and the inputs not given stay tied. A dont_touch cell or net takes no pin,
# so the marks on the spare and its tie nets are cleared for the move and set
# back after it, which keeps repair off every spare.
proc eco_steps::use_spare {name connections} {
    if {![regexp {^spare_.+_[0-9]+$} $name]} {
        error "ECO: $name is not a spare cell"
    }
    set inst [find_inst $name]
    set marked [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach {pin net} $connections {
        set iterm [pin_of $inst $pin]
        set tie [$iterm getNet]
        if {$tie ne "NULL"} {
            if {![regexp {^spare_.+_(lo|hi)$} [$tie getName]]} {
                error "ECO: $name/$pin is already on [$tie getName]"
            }
            set tie_marked [$tie isDoNotTouch]
            $tie setDoNotTouch 0
            $iterm disconnect
            $tie setDoNotTouch $tie_marked
        }
        $iterm connect $net
        if {[$iterm getNet] ne $net} {
            error "ECO: $name/$pin did not take net [$net getName]"
        }
    }
    $inst setDoNotTouch $marked
    return $inst
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# New registers join a chain just ahead of a released register, so that every
# register stays on a chain. A spare flop's scan input leaves its tie net
# through use_spare.
proc eco_steps::join_chain {next_flop flops} {
    set source [net_of $next_flop SI]
    foreach flop $flops {
        if {[[pin_of $flop SI] getNet] ne "NULL"} {
            use_spare [$flop getName] [list SI $source]
        } else {
            [pin_of $flop SI] connect $source
        }
        set source [net_of $flop QN]
    }
    move_pin $next_flop SI $source
}

# The scan input port at the head of a register's chain
proc eco_steps::chain_head {flop} {
    set net [net_of $flop SI]
    for {set step 0} {$step < 100000} {incr step} {
        set source [driver_or_port $net]
        if {$source eq ""} {
            return [$net getName]
        }
        set cell [$source getInst]
        if {[$cell findITerm SI] ne "NULL"} {
            set net [net_of $cell SI]
        } else {
            set net [net_of $cell A]
        }
    }
    error "ECO: no chain head for [$flop getName]"
}

# Released scan registers by distance from a cell, nearest first. Spare flops
# sit on no chain and are left out.
proc eco_steps::nearest_scan_registers {inst count} {
    variable block
    variable released
    lassign [$inst getLocation] from_x from_y
    set nearby {}
    foreach other [$block getInsts] {
        set name [$other getName]
        if {![string match SDFH* [master_of $other]] || ![dict exists $released $name]
            || [string match spare_* $name]} continue
        lassign [$other getLocation] x y
        lappend nearby [list [expr {abs($x - $from_x) + abs($y - $from_y)}] $other]
    }
    return [lmap pair [lrange [lsort -integer -index 0 $nearby] 0 [expr {$count - 1}]] {lindex $pair 1}]
}

# Each group of new registers goes ahead of the first of its candidates whose
# chain no earlier group has taken, so that the chains stay balanced.
proc eco_steps::join_chains {groups candidate_lists} {
    set heads_used {}
    foreach group $groups candidates $candidate_lists {
        set chosen ""
        foreach flop $candidates {
            set head [chain_head $flop]
            if {$head ni $heads_used} {
                set chosen $flop
                lappend heads_used $head
                break
            }
        }
        if {$chosen eq ""} {
            error "ECO: no chain left for a group of new registers"
        }
        join_chain $chosen $group
        puts "ECO: [llength $group] registers joined chain $head ahead of [$chosen getName]"
    }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Each new cell goes first to the mean place of the cells on its nets, in a
# few rounds so that cells fed only by new cells follow them. Fill and decaps
# within a window around each place make way, then the new cells are
# legalized.
proc eco_steps::place_new {} {
    variable block
    variable new_cells
    puts "ECO: [llength $new_cells] cells added"

    set is_new [dict create]
    foreach inst $new_cells {
        dict set is_new [$inst getName] 1
    }
    set where [dict create]
    for {set round 0} {$round < 4} {incr round} {
        foreach inst $new_cells {
            set sum_x 0.0
            set sum_y 0.0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getITermCount] > 40} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {$cell eq $inst} continue
                    set name [$cell getName]
                    if {[dict exists $is_new $name]} {
                        if {![dict exists $where $name]} continue
                        lassign [dict get $where $name] x y
                    } else {
                        lassign [$cell getLocation] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
            }
            if {$count > 0} {
                dict set where [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
            }
        }
    }

    # Fill removal, 4 um by two rows
    set window_x [expr {4 * [$block getDbUnitsPerMicron]}]
    set window_y [expr {2 * 270 * [$block getDbUnitsPerMicron] / 1000}]
    set fill_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            lappend fill_cells $inst
        }
    }
    set near [dict create]
    foreach name [dict keys $where] {
        lassign [dict get $where $name] x y
        dict set near [expr {$x / $window_x}],[expr {$y / $window_y}] 1
    }
    set removed 0
    foreach inst $fill_cells {
        lassign [$inst getLocation] x y
        set grid_x [expr {$x / $window_x}]
        set grid_y [expr {$y / $window_y}]
        set hit 0
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $near [expr {$grid_x + $dx}],[expr {$grid_y + $dy}]]} {
                    set hit 1
                }
            }
        }
        if {$hit} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "ECO: $removed fill cells removed around the new cells"

    foreach inst $new_cells {
        set name [$inst getName]
        if {![dict exists $where $name]} {
            error "ECO: no place for $name"
        }
        lassign [dict get $where $name] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    legalize_new
}

# Legalization with every released cell locked
proc eco_steps::legalize_new {} {
    variable block
    variable released
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------
# Released cells and nets are marked dont_touch, so that slew and hold are
# repaired on new cells and nets alone.
proc eco_steps::repair_new {} {
    variable block
    variable released
    variable pins_before
    foreach inst [$block getInsts] {
        if {[dict exists $released [$inst getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[dict exists $pins_before [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC_FILE)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_design_helper
    if {[info exists ::env(REPAIR_HOLD_TCL)]} {
        uplevel #0 [list source $::env(REPAIR_HOLD_TCL)]
    }
    set ::env(HOLD_SLACK_MARGIN) 10
    unset_dont_use [get_lib_cells */HB*]
    repair_timing_helper -hold
    repair_timing_helper -setup
    set_dont_use [get_lib_cells */HB*]
    legalize_new
    report_worst_slack -max
    report_worst_slack -min
}

# ------------------------------------------------------------------------------
# Wires of the changed nets
# ------------------------------------------------------------------------------
# The number of nets that have wires
proc eco_steps::wired_nets {} {
    set wired 0
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr wired
        }
    }
    return $wired
}

# The nets that a congestion report names as sources at an edge over capacity
proc eco_steps::congestion_nets {report} {
    set names {}
    if {![file exists $report]} {
        return $names
    }
    set handle [open $report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source $sources {
                if {[regsub {^net:} $source {} name]} {
                    lappend names $name
                }
            }
        }
    }
    close $handle
    return [lsort -unique $names]
}

proc eco_steps::route_changed {} {
    variable block
    variable stem
    variable pins_before
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "ECO: $changed nets to route"

    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$stem.rpt

    # On a trial on the layout of d4eaaf5 that routed about 6,000 nets again
    # after a size recovery, global routing left two gcell edges one track
    # over their derated capacity, with free tracks on both, at the same place
    # in two runs. The nets that the report names at each such edge are routed
    # once more, with the other routes in place, up to three times, and the
    # markers are cleared before each time, so that the check below judges
    # the last route alone.
    set report $::env(REPORTS_DIR)/congestion_$stem.rpt
    for {set pass 1} {$pass <= 3} {incr pass} {
        set category [$block findMarkerCategory "Global route"]
        if {$category eq "NULL" || [$category getMarkerCount] == 0} break
        set names [congestion_nets $report]
        if {![llength $names]} {
            error "ECO: [$category getMarkerCount] congestion markers and no nets in $report"
        }
        odb::dbMarkerCategory_destroy $category
        global_route -start_incremental
        foreach name $names {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net eq "NULL"} {
                error "ECO: net $name of $report is not in the block"
            }
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "ECO: [llength $names] nets at gcell edges over capacity routed again, pass $pass"
        set report $::env(REPORTS_DIR)/congestion_${stem}_$pass.rpt
        global_route -end_incremental -congestion_report_file $report
    }
    set category [$block findMarkerCategory "Global route"]
    if {$category ne "NULL" && [$category getMarkerCount] > 0} {
        error "ECO: global routing left [$category getMarkerCount] congestion markers"
    }

    detailed_route \
        -output_drc $::env(REPORTS_DIR)/${stem}_drc.rpt \
        -output_maze $::env(RESULTS_DIR)/maze_$stem.log \
        -droute_end_iter 64 \
        -verbose 1
}

# ------------------------------------------------------------------------------
# Handoff to the final stage
# ------------------------------------------------------------------------------
# The result is the flow's fill database, so that the final stage, report and
# GDS steps run on it unchanged. Every cell that the released layout lacks,
# the repair's buffers too, is listed beside the reports.
proc eco_steps::finish {} {
    variable block
    variable stem
    variable released
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

    set channel [open $::env(REPORTS_DIR)/${stem}_cells.txt w]
    foreach inst [$block getInsts] {
        if {![dict exists $released [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
            puts $channel "[$inst getName] [master_of $inst]"
        }
    }
    close $channel
}
