# ------------------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Chains 0 to 6 share the clk_l2 flops, chain 7 holds the pclk flops
set chain_clocks [list clk_l2 clk_l2 clk_l2 clk_l2 clk_l2 clk_l2 clk_l2 pclk]
set reset_ports  {rst_l2_n presetn}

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

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    foreach pin {CLK D SE SI QN} {
        if {[$master findMTerm $pin] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# Follows a net back through buffers, inverters and clock gates (by their
# clock pin) to the port that drives it.
proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inputs [signal_inputs [$driver getInst]]
        if {[llength $inputs] != 1} {
            set clock_inputs {}
            foreach iterm $inputs {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
                    lappend clock_inputs $iterm
                }
            }
            set inputs $clock_inputs
        }
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# Follows a net back through buffers and inverters to a port or a flop
proc data_source {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return [list flop $inst]
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} break
        set net [[lindex $inputs 0] getNet]
    }
    return {}
}

# Removes a constant driver chain that was left without loads
proc drop_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] > 1} return
        set next [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Drives one pin of each instance from a new buffer at their centre, and
# returns the buffer
proc buffer_group {insts pin master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach inst $insts {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
set flops [dict create]
set first_stages [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $chain_clocks} {
        error "scan_stitch.tcl: [$inst getName] is clocked by '$clock', which has no chain"
    }
    dict lappend flops $clock $inst
}

# A synchronizer's first stage takes its D from a reset pin or from a flop of
# another clock. A chain must not end on one, since its output would then
# reach the scan_out port.
foreach clock [dict keys $flops] {
    foreach inst [dict get $flops $clock] {
        set source [data_source [[$inst findITerm D] getNet]]
        lassign $source kind object
        if {($kind eq "port" && $object in $reset_ports)
            || ($kind eq "flop" && [clock_port [[$object findITerm CLK] getNet]] ne $clock)} {
            dict set first_stages $inst 1
        }
    }
}
puts "Scan stitch: [dict size $first_stages] synchronizer first stages"

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Flops of a clock are split into bands of equal count by height. Each band is
# walked in an even number of rows that run east and west in turn, so that the
# chain starts and ends at the west edge, where the scan pins are. For n flops
# spread over a band of width w and height h, about sqrt(n h / 3 w) rows give
# the shortest walk, since each row costs w and each flop a third of the row
# height.
proc serpentine {insts} {
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} $insts]
    set xs [lmap inst $sorted {lindex [centre $inst] 0}]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set y0 [lindex [centre [lindex $sorted 0]] 1]
    set y1 [lindex [centre [lindex $sorted end]] 1]
    set rows [expr {sqrt([llength $sorted] * ($y1 - $y0) / (3.0 * $width))}]
    set rows [expr {max(2, 2 * int(round($rows / 2)))}]
    set height [expr {max(1.0, double($y1 - $y0 + 1) / $rows)}]
    set walk {}
    for {set row 0} {$row < $rows} {incr row} {
        set members {}
        foreach inst $sorted {
            set band [expr {min($rows - 1, int(([lindex [centre $inst] 1] - $y0) / $height))}]
            if {$band == $row} {
                lappend members $inst
            }
        }
        set order [expr {$row % 2 ? "-decreasing" : "-increasing"}]
        lappend walk {*}[lsort $order -command {apply {{a b} {
            expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}}}} $members]
    }
    return $walk
}

set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set count [llength [lsearch -all $chain_clocks $clock]]
    set members [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]}}}} [dict get $flops $clock]]
    set total [llength $members]
    set start 0
    for {set band 0} {$band < $count} {incr band} {
        set end [expr {($band + 1) * $total / $count}]
        dict set chains $clock,$band [serpentine [lrange $members $start [expr {$end - 1}]]]
        set start $end
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set vt [lindex [split $::env(TAP_CELL_NAME) _] end]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$vt]
set fanout 24

set listing {}
array set bands_used {}
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set clock [lindex $chain_clocks $chain]
    if {![info exists bands_used($clock)]} {
        set bands_used($clock) 0
    }
    set members [dict get $chains $clock,$bands_used($clock)]
    incr bands_used($clock)

    # Move a first stage away from the end
    for {set last [expr {[llength $members] - 1}]} {$last > 0} {incr last -1} {
        if {![dict exists $first_stages [lindex $members $last]]} break
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }

    set length 0
    set last_place {}
    foreach inst $members {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]__scan_qn"]
            $qn connect $previous
        }
        set place [centre $inst]
        if {$last_place ne {}} {
            incr length [expr {abs([lindex $place 0] - [lindex $last_place 0])
                             + abs([lindex $place 1] - [lindex $last_place 1])}]
        }
        set last_place $place
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set constant [$scan_out getNet]
    if {$constant ne "NULL"} {
        $scan_out disconnect
        drop_unloaded $constant
    }
    $scan_out connect $previous

    # Scan enable, a buffer for each run of flops along the chain and one for
    # each run of those buffers
    set leaves {}
    for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set group [lrange $members $first [expr {$first + $fanout - 1}]]
        lappend leaves [buffer_group $group SE $buffer_master scan_en_leaf_${chain}_[llength $leaves]]
    }
    for {set first 0} {$first < [llength $leaves]} {incr first $fanout} {
        set group [lrange $leaves $first [expr {$first + $fanout - 1}]]
        set branch [buffer_group $group A $buffer_master scan_en_branch_${chain}_[expr {$first / $fanout}]]
        [$branch findITerm A] connect $scan_enable
    }

    set first_name [[lindex $members 0] getName]
    set last_name  [[lindex $members end] getName]
    puts [format "Scan chain %d: %-6s %5d flops, %7.0f um, from %s to %s" \
        $chain $clock [llength $members] [expr {double($length) / $dbu}] $first_name $last_name]
    lappend listing $chain $members
}

# ------------------------------------------------------------------------------
# Listing
# ------------------------------------------------------------------------------
foreach {chain members} $listing {
    set position 0
    foreach inst $members {
        puts [format "Scan chain %d %5d %s" $chain $position [$inst getName]]
        incr position
    }
}
