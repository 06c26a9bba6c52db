# ------------------------------------------------------------------------------
# scan_swap.tcl      Plain flops to scan flops
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

# SDFH has the pins of DFFHQN plus SE and SI, so the master cannot be swapped
# in place. Each flop is made anew under its own name.
#
# SE and SI join the D net until the chains are stitched. The flop then takes
# D whatever SE is, and no tie net pulls the flops together in placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQN(x[0-9]+_.*)$} [$old_master getName] -> suffix]} continue
    set new_master [$db findMaster SDFH$suffix]
    if {$new_master eq "NULL"} {
        error "scan_swap.tcl: no SDFH$suffix for [$inst getName]"
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets D] eq "NULL"} {
        error "scan_swap.tcl: $name has no D net"
    }

    set scan [odb::dbInst_create $block $new_master ${name}__scan]
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect [dict get $nets D]
    [$scan findITerm SI] connect [dict get $nets D]

    odb::dbInst_destroy $inst
    $scan rename $name
    dict incr swapped "[$old_master getName] to [$new_master getName]"
}

dict for {swap count} $swapped {
    puts [format "Scan swap: %6d %s" $count $swap]
}

set left 0
foreach inst [$block getInsts] {
    if {[regexp {^DFF} [[$inst getMaster] getName]]} {
        incr left
        puts "Scan swap: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
}
if {$left} {
    error "scan_swap.tcl: $left flops left without scan"
}
