# ------------------------------------------------------------------------------
# recovery.tcl       Power recovery steps shared by the rounds on the routed block
# ------------------------------------------------------------------------------
# A round sources this file once it has read the constraints and the
# parasitics. A change to a cell is kept only if no path through the cell
# falls under the floor, and no path through a cell that it drives falls under
# the floor where it was above. The timer carries the worst slew of a gate's
# inputs to its output, so a slower cell on a path with slack slows the other
# paths through the gates it drives: on the routed layout of d4eaaf5, with
# sign-off's parasitics, smaller buffers and inverters checked at their own
# pins alone took worst setup from 43.1 to 33.3 ps, and checked at the driven
# cells too, to 42.7 ps.

namespace eval recovery {
    variable clock_cells [dict create]
    variable smaller     [dict create]
    namespace export worst_setup_slack
}

# ------------------------------------------------------------------------------
# Cells of the clock network
# ------------------------------------------------------------------------------
# Every buffer, inverter and clock gate that a clock passes from its source.
# No recovery changes them, so that no clock arrival moves.
proc recovery::clock_network {net} {
    variable clock_cells
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $clock_cells [$inst getName]]} continue
        if {![regexp {^(BUF|INV|ICG|HB|CKINV)} [[$inst getMaster] getName]]} continue
        dict set clock_cells [$inst getName] 1
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                clock_network [$out getNet]
            }
        }
    }
}

proc recovery::find_clock_network {} {
    variable clock_cells
    set block [ord::get_db_block]
    set clock_cells [dict create]
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set net [$block findNet [get_full_name $source]]
            if {$net eq "NULL"} {
                error "recovery: clock source [get_full_name $source] has no net of that name"
            }
            clock_network $net
        }
    }
    if {[dict size $clock_cells] == 0} {
        error "recovery: no cells found on the clock network"
    }
    puts "recovery: [dict size $clock_cells] cells on the clock network"
}

# Whether a cell is left alone: on the clock network, a spare or dont_touch
proc recovery::kept_as_is {inst} {
    variable clock_cells
    set db_inst [sta::sta_to_db_inst $inst]
    return [expr {[dict exists $clock_cells [$db_inst getName]]
                  || [string match spare_* [$db_inst getName]]
                  || [$db_inst isDoNotTouch]}]
}

# ------------------------------------------------------------------------------
# Timing of a change
# ------------------------------------------------------------------------------
proc recovery::worst_setup_slack {inst} {
    set worst inf
    foreach pin [get_pins -of_objects $inst] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recovery::worst_output_slew {inst} {
    set worst 0
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net] {
            set slew [get_property $load slew_max]
            if {$slew ne "" && $slew > $worst} {
                set worst $slew
            }
        }
    }
    return $worst
}

# The cells on the output nets of a cell
proc recovery::driven_cells {inst} {
    set cells {}
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
            lappend cells [$load instance]
        }
    }
    return $cells
}

# Tries each cell of a list on an instance in turn, and keeps the last one
# that holds the floor, or the instance's own cell. Returns the cell kept.
proc recovery::try_cells {inst cells floor {slew_limit ""}} {
    set name [get_full_name $inst]
    set master [get_property $inst ref_name]
    set driven [driven_cells $inst]
    set driven_slacks [lmap cell $driven {worst_setup_slack $cell}]
    set kept $master
    foreach cell $cells {
        replace_cell $name $cell
        set fits [expr {[worst_setup_slack $inst] >= $floor}]
        if {$fits && $slew_limit ne ""} {
            set fits [expr {[worst_output_slew $inst] <= $slew_limit}]
        }
        foreach load $driven slack $driven_slacks {
            if {!$fits} break
            set new_slack [worst_setup_slack $load]
            set fits [expr {$new_slack >= $slack || $new_slack >= $floor}]
        }
        if {!$fits} {
            replace_cell $name $kept
            break
        }
        set kept $cell
    }
    return $kept
}

# ------------------------------------------------------------------------------
# Size recovery
# ------------------------------------------------------------------------------
proc recovery::input_load {lib_cell} {
    return [get_property [get_lib_pins [get_full_name $lib_cell]/A] capacitance]
}

# Smaller buffers or inverters of the same threshold, largest first, whose
# input loads no more than the present cell's, since a heavier input would
# slow the driver's other paths unchecked. The pattern leaves out the
# fractional sizes, which the cell list bars.
proc recovery::smaller_sizes {master} {
    variable smaller
    if {[dict exists $smaller $master]} {
        return [dict get $smaller $master]
    }
    set found {}
    set lib_cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$lib_cell ne "" && [regexp {^(BUF|INV)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
        set area [get_property $lib_cell area]
        set load [input_load $lib_cell]
        foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$vt] {
            set name [get_property $cell name]
            if {![regexp "^${base}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]
                || [get_property $cell area] >= $area
                || [input_load $cell] > $load} {
                continue
            }
            lappend found [list [get_property $cell area] $name]
        }
        set found [lmap entry [lsort -real -decreasing -index 0 $found] {lindex $entry 1}]
    }
    dict set smaller $master $found
    return $found
}

# Each buffer and inverter that no recovery leaves alone and whose pins keep
# the given setup slack takes smaller sizes while they hold the floor and the
# slew limit at its loads. Returns the database instances made smaller.
proc recovery::smaller_buffers {slack floor slew_limit} {
    set resized {}
    foreach inst [get_cells *] {
        set sizes [smaller_sizes [get_property $inst ref_name]]
        if {![llength $sizes] || [kept_as_is $inst] || [worst_setup_slack $inst] < $slack} {
            continue
        }
        set master [get_property $inst ref_name]
        set kept [try_cells $inst $sizes $floor $slew_limit]
        if {$kept ne $master} {
            lappend resized [sta::sta_to_db_inst $inst]
            puts "recovery: [get_full_name $inst] $master -> $kept"
        }
    }
    puts "recovery: [llength $resized] buffers and inverters made smaller"
    return $resized
}

# ------------------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------------------
# Each SLVT or LVT cell that no recovery leaves alone and whose pins keep the
# given setup slack takes the next higher threshold, which has the same
# footprint, pins and wires, if that holds the floor. A slower cell only adds
# hold slack. Returns the number of cells raised.
proc recovery::raise_thresholds {slack floor} {
    set raised 0
    foreach {from to} {SL L L R} {
        set count 0
        foreach inst [get_cells *] {
            set master [get_property $inst ref_name]
            if {![string match *_ASAP7_75t_$from $master] || [kept_as_is $inst]
                || [worst_setup_slack $inst] < $slack} {
                continue
            }
            set higher [regsub "_$from\$" $master "_$to"]
            if {[get_lib_cells -quiet */$higher] eq ""} continue
            if {[try_cells $inst [list $higher] $floor] eq $higher} {
                incr count
                puts "recovery: [get_full_name $inst] $master -> $higher"
            }
        }
        puts "recovery: $count cells from $from to $to"
        incr raised $count
    }
    return $raised
}
