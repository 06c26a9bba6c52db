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

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_net {inst} {
    set iterm [input_of $inst]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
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

# Nets of the tree below a net, through buffers and pairs of inverters, each
# as {net leaf}, where a leaf clocks registers
proc tree_nets {net {inverted 0}} {
    set nets {}
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind in {buffer inverter}} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend nets {*}[tree_nets $next [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        } elseif {[is_register $inst]} {
            incr registers
        }
    }
    if {!$inverted} {
        lappend nets [list $net [expr {$registers > 0}]]
    }
    return $nets
}

# Clock arrival at a pin, midway between early and late
proc arrival {pin scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]} {
        error "post_cts.tcl: no clock arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

proc slow_arrival {pin} {
    return [arrival $pin slow]
}

# ------------------------------------------------------------------------------
# Constraints on the tree
# ------------------------------------------------------------------------------
# Port delays count from the mean clock arrival, which the SDC reads from the
# tree only once it is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Leaf buffers of few sinks and clock gates
# ------------------------------------------------------------------------------
# The tree builder drives a leaf of one to eleven sinks, most of them clock
# gates below the root gate, with the same BUFx10 to BUFx16f cells as a full
# leaf, and sizes the clock gates up to ICGx8DC, many of them SLVT. Below the
# root gate these toggle in most cycles: in release 1.2 the 61 leaves that fed
# clock gates took 0.43 mW, 8% of the standard cells' power, and SLVT leaks
# about six times as much as LVT at SS. Each such buffer and each clock gate
# is given the least leaky and smallest cell, of its own size or smaller and
# its own threshold or higher, that moves no sink's arrival by more than 2 ps
# at the slow corner and keeps the slew at its sinks within 60 ps there
# (about 40 ps at the typical one, whose limit is 60). A change of cell leaves
# the wires as they are, so the placement's parasitics are estimated once.
set leaf_sizes     {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set gate_sizes     {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
set thresholds     {R L SL}
set leaf_sinks_max 11
set leaf_shift_max 2.0
set leaf_slew_max  60.0

proc sink_state {pins} {
    set state {}
    foreach pin $pins {
        lappend state [get_property $pin arrival_max] [get_property $pin slew_max]
    }
    return $state
}

proc state_fits {before after shift_max slew_max} {
    foreach {arrival slew} $before {new_arrival new_slew} $after {
        if {abs($new_arrival - $arrival) > $shift_max || $new_slew > max($slew_max, $slew)} {
            return 0
        }
    }
    return 1
}

# Cells to try, least leaky first, then smallest first
proc smaller_cells {master sizes thresholds} {
    if {![regexp {^([^_]+)_ASAP7_75t_(SL|L|R)$} $master -> size threshold]} {
        return {}
    }
    set size_index [lsearch -exact $sizes $size]
    set threshold_index [lsearch -exact $thresholds $threshold]
    if {$size_index < 0} {
        return {}
    }
    set cells {}
    foreach vt [lrange $thresholds 0 $threshold_index] {
        foreach candidate [lrange $sizes 0 $size_index] {
            set cell ${candidate}_ASAP7_75t_$vt
            if {$cell ne $master && [get_lib_cells -quiet */$cell] ne ""} {
                lappend cells $cell
            }
        }
    }
    return $cells
}

set clock_cells_sized 0
set clock_cells_tried 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_gate [string match ICG* $master]
    if {!$is_gate && (![string match clkbuf* [$inst getName]] || [cell_kind $inst] ne "buffer")} continue
    set net [output_net $inst]
    if {$net eq "NULL"} continue
    set sinks {}
    set drives_tree 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[cell_kind [$iterm getInst]] in {buffer inverter}} {
            set drives_tree 1
        }
        lappend sinks [sta_pin $iterm]
    }
    if {[llength $sinks] == 0} continue
    if {!$is_gate && ($drives_tree || [llength $sinks] > $leaf_sinks_max)} continue
    set candidates [smaller_cells $master [expr {$is_gate ? $gate_sizes : $leaf_sizes}] $thresholds]
    if {![llength $candidates]} continue
    incr clock_cells_tried
    set before [sink_state $sinks]
    set kept $master
    foreach candidate $candidates {
        replace_cell [$inst getName] $candidate
        if {[state_fits $before [sink_state $sinks] $leaf_shift_max $leaf_slew_max]} {
            set kept $candidate
            break
        }
    }
    if {$kept eq $master} {
        replace_cell [$inst getName] $master
    } else {
        incr clock_cells_sized
    }
}
estimate_parasitics -placement
puts "Clock cells: $clock_cells_sized of $clock_cells_tried leaf buffers and clock gates made smaller or less leaky"

set mean_arrivals [dict create]
dict for {corner arrivals} [::clock_arrival::sinks clk_l2] {
    dict set mean_arrivals $corner [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
}
set mean_arrival [dict get $mean_arrivals slow]

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own beside its clock pins, so that it is
# clocked 20 ps ahead of the registers' mean. Setup into the macros has far
# more slack than hold, and their read paths gain what their inputs lose. The
# buffer is fed from the net of the tree, within 60 um of the pins, whose
# arrival fits best. A first guess takes one leaf stage for the buffer and its
# wire, and up to three passes correct by what the one before missed.
set early_by        20.0
set feed_reach      [expr {60.0 * $dbu}]
set macro_aim       [expr {$mean_arrival - $early_by}]

# The filter macro's write data holds the block's worst setup path (from the
# training turn pointer, +31.9 ps at SS in release 1.2, with the macro 15.9 ps
# ahead), so it is aimed at the registers' mean
set filter_aim      $mean_arrival

proc aim_of {macro} {
    upvar macro_aim macro_aim filter_aim filter_aim
    return [expr {[string match *u_filter* $macro] ? $filter_aim : $macro_aim}]
}
set macro_tolerance 5.0

# The buffer's input and its wire from the feed delay every register below the
# feed too. A wire of 60 um on a BUFx4f net made 133 registers 25 ps late, a
# port register among them, in the layout of 0c8dca2. Of the eight best fits,
# the feed with the least sum of its miss and the delay that it adds below is
# taken, and one that adds more than 8 ps is passed over.
set feed_load_limit 8.0
set feed_tries      8

# Nets of the tree within reach of a place, each as {miss net}, best fit first
proc ranked_feeds {nets x y reach target} {
    set ranked {}
    foreach entry $nets {
        set net [lindex $entry 0]
        set driver [driver_of $net]
        lassign [$driver getAvgXY] found driver_x driver_y
        if {abs($driver_x - $x) + abs($driver_y - $y) > $reach} continue
        lappend ranked [list [expr {abs([slow_arrival [sta_pin $driver]] - $target)}] $net]
    }
    return [lsort -real -index 0 $ranked]
}

proc best_feed {nets x y reach target} {
    set ranked [ranked_feeds $nets $x $y $reach $target]
    return [expr {[llength $ranked] ? [lindex $ranked 0 1] : "NULL"}]
}

# A register clocked from a net, or the net's driver where no register is
# reached through buffers alone
proc register_below {net} {
    foreach entry [tree_nets $net] {
        lassign $entry leaf_net leaf
        if {!$leaf} continue
        foreach iterm [$leaf_net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [is_register $inst]} {
                return [sta_pin $iterm]
            }
        }
    }
    return [sta_pin [driver_of $net]]
}

proc move_input {input net} {
    if {[$input getNet] ne $net} {
        $input disconnect
        $input connect $net
    }
}

# Delay in ps that an input on a net adds below it
proc load_delay {input net} {
    set pin [register_below $net]
    $input disconnect
    estimate_parasitics -placement
    set free [slow_arrival $pin]
    $input connect $net
    estimate_parasitics -placement
    return [expr {[slow_arrival $pin] - $free}]
}

# Moves a buffer's input to its feed, and returns the delay added below it
proc place_feed {input ranked tries limit} {
    set best {}
    set lightest {}
    foreach entry [lrange $ranked 0 [expr {$tries - 1}]] {
        lassign $entry miss feed
        if {[llength $best] && $miss >= [lindex $best 0]} break
        move_input $input $feed
        set delay [load_delay $input $feed]
        if {$delay <= $limit && (![llength $best] || $miss + $delay < [lindex $best 0])} {
            set best [list [expr {$miss + $delay}] $feed $delay]
        }
        if {![llength $lightest] || $delay < [lindex $lightest 0]} {
            set lightest [list $delay $feed]
        }
    }
    if {[llength $best]} {
        move_input $input [lindex $best 1]
        return [lindex $best 2]
    }
    if {[llength $lightest]} {
        move_input $input [lindex $lightest 1]
        return [lindex $lightest 0]
    }
    return 0.0
}

# The nets of the tree arrive in steps of one buffer stage, so the size of the
# macro's buffer trims what the feed leaves. A tag loads its buffer with two
# clock pins of 25 fF, twice a data macro's load. On the placement of 13c46e6,
# a BUFx4f took 112 ps there and drove the pins at 145 ps of slew (92 ps at
# the typical corner), and the tags were clocked 10 to 21 ps after the mean. Of
# the sizes that keep the slew at the pins within 75 ps at the slow corner
# (about 48 ps at the typical one), the one whose arrival is nearest the aim
# is taken.
set buffer_sizes {BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f}
set slew_limit   75.0

proc size_buffer {buffer pin aim sizes limit} {
    set flavour [regsub {^BUFx[^_]+_} [[$buffer getMaster] getName] {}]
    set best {}
    foreach size $sizes {
        replace_cell [$buffer getName] ${size}_$flavour
        estimate_parasitics -placement
        if {[get_property $pin slew_max] > $limit} continue
        set miss [expr {abs([slow_arrival $pin] - $aim)}]
        if {![llength $best] || $miss < [lindex $best 0]} {
            set best [list $miss ${size}_$flavour]
        }
    }
    if {![llength $best]} {
        error "post_cts.tcl: no buffer size keeps the clock slew at [get_full_name $pin] within $limit ps"
    }
    replace_cell [$buffer getName] [lindex $best 1]
}

set by_macro [dict create]
foreach entry $::macro_clock_pins {
    dict lappend by_macro [[[lindex $entry 0] getInst] getName] $entry
}

set macro_buffers [dict create]
dict for {macro entries} $by_macro {
    lassign [lindex $entries 0] iterm net_name
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nets [tree_nets [$block findNet $net_name]]

    set nearest NULL
    set nearest_distance inf
    foreach entry $nets {
        lassign $entry net leaf
        lassign [[driver_of $net] getAvgXY] found x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$leaf && $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    if {$nearest eq "NULL"} {
        error "post_cts.tcl: no leaf of $net_name for $macro"
    }
    set leaf_buffer [[driver_of $nearest] getInst]
    set leaf_stage [expr {[slow_arrival [sta_pin [driver_of $nearest]]]
                          - [slow_arrival [sta_pin [driver_of [input_net $leaf_buffer]]]]}]
    set feed [best_feed $nets $pin_x $pin_y $feed_reach [expr {[aim_of $macro] - $leaf_stage}]]
    if {$feed eq "NULL"} {
        set feed [input_net $leaf_buffer]
    }

    set pins {}
    foreach entry $entries {
        set macro_pin [lindex $entry 0]
        $macro_pin connect $feed
        lappend pins [sta_pin $macro_pin]
    }
    set buffer_cell [regsub {^BUFx[^_]+_} [[$leaf_buffer getMaster] getName] [lindex $buffer_sizes 0]_]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name macro_clock -net_name macro_clock]
    dict set macro_buffers $macro [list [$block findInst [get_full_name $buffer]] $nets $pin_x $pin_y]
}

set feed_delays [dict create]
for {set pass 0} {$pass < 3} {incr pass} {
    estimate_parasitics -placement
    dict for {macro entries} $by_macro {
        lassign [dict get $macro_buffers $macro] buffer nets pin_x pin_y
        set pin [sta_pin [lindex [lindex $entries 0] 0]]
        set miss [expr {[slow_arrival $pin] - [aim_of $macro]}]
        if {abs($miss) < $macro_tolerance && [dict exists $feed_delays $macro]} continue
        set input [input_of $buffer]
        set feed_pin [sta_pin [driver_of [$input getNet]]]
        set ranked [ranked_feeds $nets $pin_x $pin_y $feed_reach [expr {[slow_arrival $feed_pin] - $miss}]]
        dict set feed_delays $macro [place_feed $input $ranked $feed_tries $feed_load_limit]
        size_buffer $buffer $pin [aim_of $macro] $buffer_sizes $slew_limit
    }
}

# The size taken last changes the load on the feed, so the delay below it is
# measured again.
dict for {macro entries} $by_macro {
    set input [input_of [lindex [dict get $macro_buffers $macro] 0]]
    dict set feed_delays $macro [load_delay $input [$input getNet]]
}

estimate_parasitics -placement
dict for {macro entries} $by_macro {
    set pin [sta_pin [lindex [lindex $entries 0] 0]]
    set arrival [slow_arrival $pin]
    puts [format "Macro clock: %s at %.1f ps, %+.1f ps from the registers' mean, %+.1f ps at the fast corner, %.1f ps added below its feed, %s at %.1f ps of slew" \
        $macro $arrival [expr {$arrival - $mean_arrival}] [expr {[arrival $pin fast] - [dict get $mean_arrivals fast]}] \
        [dict get $feed_delays $macro] [[[lindex [dict get $macro_buffers $macro] 0] getMaster] getName] \
        [get_property $pin slew_max]]
}

# The specification allows a macro's clock up to 40 ps ahead of the
# registers' mean, and a late one costs hold cells at each of its inputs
dict for {macro entries} $by_macro {
    set offset [expr {[slow_arrival [sta_pin [lindex [lindex $entries 0] 0]]] - $mean_arrival}]
    if {$offset < -40.0 || $offset > 5.0} {
        error [format "post_cts.tcl: %s is clocked %+.1f ps from the registers' mean, outside -40 to +5 ps" $macro $offset]
    }
}

# The buffers keep their sizes from here on, since a later repair that
# resized them moved the data macros' clocks in release 1.2
dict for {macro entries} $by_macro {
    set_dont_touch [get_cells [[lindex [dict get $macro_buffers $macro] 0] getName]]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean arrival, so the registers on port
# paths are reported against it at both corners. Sign-off's functional mode
# holds scan_en low, and so it is held here while they are found, to keep the
# scan enables off the port paths.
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

estimate_parasitics -placement
dict for {corner times} [::clock_arrival::sinks clk_l2] {
    set registers {}
    set ports {}
    dict for {pin time} $times {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        lappend registers $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            lappend ports [list $time [get_full_name $pin]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set ports [lsort -real -index 0 $ports]
    lassign [lindex $ports 0] earliest earliest_pin
    lassign [lindex $ports end] latest latest_pin
    puts [format "Port registers: %d at the %s corner, %+.1f to %+.1f ps from the mean of %d registers (%s, %s)" \
        [llength $ports] $corner [expr {$earliest - $mean}] [expr {$latest - $mean}] [llength $registers] \
        $earliest_pin $latest_pin]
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
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
if {$traced != $scan_flops} {
    error "post_cts.tcl: $traced flops traced on the chains, $scan_flops scan flops"
}

# Each chain visits all of its flops on one clock leaf before it moves to the
# next leaf, so a chain changes leaf about once for each leaf that it holds.
# Within a leaf each link goes to the nearest flop left. Leaving a leaf, it
# goes to the nearest flop of another leaf once a change to a leaf that does
# not lead is priced at leaf_change of wire. A change to a leaf that arrives at
# least leaf_lead ps earlier at the fast corner is free, since the capture
# clock then leads the launch by more than the derates on the unshared
# branches take.
set leaf_change [expr {10.0 * $dbu}]
set leaf_lead   10.0

set leaf_arrival [dict create]
foreach members $chains {
    foreach inst $members {
        set leaf [leaf_of $inst]
        if {![dict exists $leaf_arrival $leaf]} {
            set driver [driver_of [$block findNet $leaf]]
            dict set leaf_arrival $leaf [arrival [sta_pin $driver] fast]
        }
    }
}

proc leaf_cost {from to} {
    upvar leaf_arrival leaf_arrival leaf_change leaf_change leaf_lead leaf_lead
    set from_leaf [leaf_of $from]
    set to_leaf [leaf_of $to]
    if {$from_leaf eq $to_leaf} {
        return 0
    }
    if {[dict get $leaf_arrival $to_leaf] <= [dict get $leaf_arrival $from_leaf] - $leaf_lead} {
        return 0
    }
    return $leaf_change
}

set links_before 0
set links_after 0
set late_before 0
set late_after 0
set length_before 0
set length_after 0
set chain 0
foreach members $chains {
    set first [lindex $members 0]
    set last  [lindex $members end]
    set groups [dict create]
    foreach inst [lrange $members 1 end-1] {
        dict lappend groups [leaf_of $inst] $inst
    }
    set order [list $first]
    while {[dict size $groups]} {
        set previous [lindex $order end]
        set leaf [leaf_of $previous]
        set best ""
        set best_cost inf
        if {[dict exists $groups $leaf]} {
            # The nearest flop left on the same leaf
            foreach candidate [dict get $groups $leaf] {
                set cost [distance $previous $candidate]
                if {$cost < $best_cost} {
                    set best $candidate
                    set best_cost $cost
                }
            }
        } else {
            # The nearest flop of another leaf, with the price of the change
            dict for {other insts} $groups {
                set price [leaf_cost $previous [lindex $insts 0]]
                foreach candidate $insts {
                    set cost [expr {[distance $previous $candidate] + $price}]
                    if {$cost < $best_cost} {
                        set best $candidate
                        set best_cost $cost
                    }
                }
            }
        }
        lappend order $best
        set leaf [leaf_of $best]
        set rest [lsearch -all -inline -not -exact [dict get $groups $leaf] $best]
        if {[llength $rest]} {
            dict set groups $leaf $rest
        } else {
            dict unset groups $leaf
        }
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
        if {[leaf_cost [lindex $members [expr {$index - 1}]] [lindex $members $index]] > 0} {
            incr late_before
        }
        if {[leaf_cost [lindex $order [expr {$index - 1}]] [lindex $order $index]] > 0} {
            incr late_after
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
puts "Scan order: $late_before links into a leaf that does not lead by $leaf_lead ps before, $late_after after"
puts [format "Scan order: %.0f um of chain before, %.0f um after" \
    [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

# Buffers and inverters that only fed a link of the old order
set removed 1
set removed_total 0
while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
        if {[cell_kind $inst] ni {buffer inverter} || [string match spare_* [$inst getName]]} continue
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
# Options of the router's own that hold the repair to ends that miss
if {[info exists ::env(REPAIR_HOLD_TCL)]} {
    source $::env(REPAIR_HOLD_TCL)
}

estimate_parasitics -placement
repair_timing_helper -setup

# ------------------------------------------------------------------------------
# Hold margin by end class
# ------------------------------------------------------------------------------
# Every end is repaired to no margin but the macro inputs. On the placement's
# wires the flow reads hold into the data macros 5.9 ps better than sign-off's
# extraction of the routed block at the median, and up to 19.5 ps (99th
# percentile of the ends within 25 ps, layout of release 1.1). The margin
# covers the median, and global routing and the ECO round mend the rest on
# their own wires: on one placement, the layout ended with 833 hold cells at
# macro inputs at a margin of 15 ps, and with 358 at 6 ps. The pin uncertainty is written into this
# step's SDC, so global routing keeps it.
set macro_clock_pins [get_pins {*.u_ram.u_ram/clk *.u_ram.u_regfile/wclk *.u_ram.u_regfile/rclk}]
if {[llength $macro_clock_pins] != 13} {
    error "post_cts.tcl: found [llength $macro_clock_pins] macro clock pins, expected 13"
}
set_clock_uncertainty -hold [expr {8 + $::env(MACRO_HOLD_MARGIN)}] $macro_clock_pins

# The fill data inputs go the other way: the placement's wires read them
# 4.2 ps worse than sign-off at the median, and global routing's 10.7 ps, so
# their minimum input delay is taken 4 ps later here, and in global routing
# through this step's SDC. The ECO round reads the constraints afresh.
set_input_delay {*}[at_mean_arrival clk_l2] -min 4.0 [get_ports fill_data*]

# The hold cells (HB) fall under the platform's bar on small cells. They give
# more delay for their area than buffers, so they are freed for hold alone.
# A hold cell that drives write data into two data macros can break their
# transition limit, and the global routing stage's slew repair then sized 21
# of them up to buffers, which took about 45 ps of hold from each of 42 macro
# inputs (release 1.1). Slew is therefore repaired here, and hold once more.
proc repair_hold_ends {} {
    unset_dont_use [get_lib_cells */HB*]
    repair_timing_helper -hold
    set_dont_use [get_lib_cells */HB*]
}

repair_hold_ends
repair_design_helper
repair_hold_ends

detailed_placement
check_placement -verbose
