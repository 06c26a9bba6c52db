# ------------------------------------------------------------------------------
# post_cts.tcl       Macro clocks, scan order and repair on the tree
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc sta_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc cell_kind {inst} {
    set lib_cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$lib_cell eq ""} {
        return other
    }
    if {[get_property $lib_cell is_buffer]} {
        return buffer
    }
    if {[get_property $lib_cell is_inverter]} {
        return inverter
    }
    return other
}

# A register of the tree, as against a clock gate, which drives a clock itself
proc is_register {inst} {
    if {![[$inst getMaster] isSequential]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [sta::is_clock [sta_pin $iterm]]} {
            return 0
        }
    }
    return 1
}

# Nets of the tree below a net, through buffers and pairs of inverters, that
# clock registers
proc tree_leaves {net {inverted 0}} {
    set leaves {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind in {buffer inverter}} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend leaves {*}[tree_leaves $next [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        } elseif {[is_register $inst]} {
            incr registers
        }
    }
    if {$registers && !$inverted} {
        lappend leaves $net
    }
    return $leaves
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, copied from the
# nearest leaf buffer and fed from the same net. The macro is then clocked with
# the registers around it, or a little earlier, which helps hold at its inputs.
set by_macro [dict create]
foreach entry $::macro_clock_pins {
    dict lappend by_macro [[[lindex $entry 0] getInst] getName] $entry
}

dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y

    set nearest NULL
    set nearest_distance 1e12
    foreach leaf [tree_leaves [$block findNet $net_name]] {
        lassign [[driver_of $leaf] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "post_cts.tcl: no leaf of $net_name for $macro"
    }

    set leaf_buffer [[driver_of $nearest] getInst]
    set feed [input_net $leaf_buffer]
    set pins {}
    foreach entry $entries {
        set macro_pin [lindex $entry 0]
        $macro_pin connect $feed
        lappend pins [sta_pin $macro_pin]
    }
    insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins $pins \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock
    puts [format "Macro clock: %s on %s through a %s" $macro [$feed getName] \
        [[$leaf_buffer getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Scan order by clock leaf
# ------------------------------------------------------------------------------
# The chains were stitched by place alone, so most links join flops on
# different leaves of the tree, often behind different clock gates. Such a link
# has almost no wire, and the derates on the unshared part of the two clock
# paths take most of its hold slack. Each chain is therefore walked again with
# a preference for staying on one leaf. The first and the last flop keep their
# places, so the ports and the rule on synchronizer stages are untouched.
proc scan_load {net} {
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI" && !$inverted} {
                return $load
            }
            set kind [cell_kind $load]
            if {$kind in {buffer inverter}} {
                lappend pending [list [output_net $load] [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        }
    }
    return NULL
}

proc leaf_of {inst} {
    return [[[$inst findITerm CLK] getNet] getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc walk_length {members} {
    set length 0
    for {set index 1} {$index < [llength $members]} {incr index} {
        incr length [distance [lindex $members [expr {$index - 1}]] [lindex $members $index]]
    }
    return $length
}

proc reaches_port {net port} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$port in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return 1
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [cell_kind [$iterm getInst]] in {buffer inverter}} {
                lappend pending [output_net [$iterm getInst]]
            }
        }
    }
    return 0
}

set chains {}
set traced 0
set limit [llength [$block getInsts]]
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
    set members {}
    set load [scan_load [$port getNet]]
    while {$load ne "NULL" && [llength $members] <= $limit} {
        lappend members $load
        set load [scan_load [[$load findITerm QN] getNet]]
    }
    if {![reaches_port [[[lindex $members end] findITerm QN] getNet] "scan_out\[$chain\]"]} {
        error "post_cts.tcl: chain $chain, traced from its input, does not end at its output"
    }
    lappend chains $members
    incr traced [llength $members]
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
    }
}
if {$traced != $scan_flops} {
    error "post_cts.tcl: $traced flops traced on the chains, $scan_flops scan flops"
}

# Each link goes to one of the next 30 flops of the placed order, the nearest
# once a change of leaf is priced at 10 um of wire.
set window      30
set leaf_change [expr {10.0 * $dbu}]
set links_before 0
set links_after 0
set length_before 0
set length_after 0
set chain 0
foreach members $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set middle [lrange $members 1 end-1]
    set order [list $first]
    while {[llength $middle]} {
        set previous [lindex $order end]
        set best 0
        set best_cost inf
        for {set index 0} {$index < min($window, [llength $middle])} {incr index} {
            set candidate [lindex $middle $index]
            set cost [distance $previous $candidate]
            if {[leaf_of $candidate] ne [leaf_of $previous]} {
                set cost [expr {$cost + $leaf_change}]
            }
            if {$cost < $best_cost} {
                set best $index
                set best_cost $cost
            }
        }
        lappend order [lindex $middle $best]
        set middle [lreplace $middle $best $best]
    }
    lappend order $last

    incr length_before [walk_length $members]
    incr length_after [walk_length $order]
    for {set index 1} {$index < [llength $members]} {incr index} {
        if {[leaf_of [lindex $members $index]] ne [leaf_of [lindex $members [expr {$index - 1}]]]} {
            incr links_before
        }
        if {[leaf_of [lindex $order $index]] ne [leaf_of [lindex $order [expr {$index - 1}]]]} {
            incr links_after
        }
    }

    for {set index 1} {$index < [llength $order]} {incr index} {
        set previous [[[lindex $order [expr {$index - 1}]] findITerm QN] getNet]
        set scan_in [[lindex $order $index] findITerm SI]
        if {[$scan_in getNet] ne $previous} {
            $scan_in disconnect
            $scan_in connect $previous
        }
    }
    puts [format "Scan order: chain %d, %d flops" $chain [llength $members]]
    incr chain
}
puts "Scan order: $links_before links between leaves before, $links_after after"
puts [format "Scan order: %.0f um of chain before, %.0f um after" \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# Buffers and inverters that only fed a link of the old order
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ni {buffer inverter}} continue
        set net [output_net $inst]
        if {$net eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr removed_total
    }
}
puts "Scan order: $removed_total buffers of old links removed"

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which the SDC reads from the
# tree only once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper -setup

# The hold cells (HB) fall under the platform's bar on small cells. They give
# more delay for their area than buffers, so they are freed for hold alone.
unset_dont_use [get_lib_cells */HB*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement -verbose
