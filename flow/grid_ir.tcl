# ------------------------------------------------------------------------------
# grid_ir.tcl        Early edge-fed IR drop of the power grid
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   $::env(GRID_DIR)
file mkdir $out

# ------------------------------------------------------------------------------
# Grid from PDN_TCL
# ------------------------------------------------------------------------------
# The placed copy holds the grid that its floorplan laid. That grid is replaced
# by the one PDN_TCL builds, so a changed pdn.tcl is judged without a new
# floorplan.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}

source $::env(PDN_TCL)
pdngen
write_db $out/grid.odb

# ------------------------------------------------------------------------------
# Workload
# ------------------------------------------------------------------------------
set supply_volts 0.63
set corner       slow
set macro_mw     {fakeram7_64x256 3.0 fakeregfile_32x46 0.6 fakeram7_256x32 0.8}
set cell_mw      $::env(GRID_CELL_MW)

# The placed netlist has no workload activity yet, so the cells' estimate is
# spread over them by area. Taps and fill draw nothing.
set macro_total 0.0
set cell_area   0.0
set cells       {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $macro_mw [$master getName]]} {
        set watts [expr {[dict get $macro_mw [$master getName]] * 1e-3}]
        set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
        set macro_total [expr {$macro_total + $watts * 1e3}]
    } elseif {[$master getType] eq "CORE"} {
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        lappend cells $inst $area
        set cell_area [expr {$cell_area + $area}]
    }
}
foreach {inst area} $cells {
    set watts [expr {$cell_mw * 1e-3 * $area / $cell_area}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts -corner $corner
}
puts [format "Grid: %d cells, %.1f um2, %.1f mW" [expr {[llength $cells] / 2}] $cell_area $cell_mw]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts -corner $corner
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner $corner

# ------------------------------------------------------------------------------
# Feed at the ends of the M7 straps
# ------------------------------------------------------------------------------
# Each end is a source square as wide as the strap, placed on the strap's last
# half width, where the top's grid meets it.
set sources {}
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set file [open $out/$net_name.vsrc w]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire getDX] > [$wire getDY]} {
                continue
            }
            set x     [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set width [expr {double([$wire getDX]) / $dbu}]
            set south [expr {[$wire yMin] / double($dbu) + $width / 2}]
            set north [expr {[$wire yMax] / double($dbu) - $width / 2}]
            puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $south $width $volts]
            puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $north $width $volts]
            dict set sources $net_name [format %.3f $x] [list $south $north $width]
        }
    }
    close $file

    analyze_power_grid -net $net_name -corner $corner -vsrc $out/$net_name.vsrc \
        -voltage_file $out/$net_name.voltage.csv \
        -enable_em -em_outfile $out/$net_name.current.csv \
        -error_file $out/$net_name.errors.txt
}

# ------------------------------------------------------------------------------
# Worst drop of each rail
# ------------------------------------------------------------------------------
set report [open $out/ir_drop.txt w]
puts $report [format "Cells %.1f mW, macros %.1f mW, %.2f V, grid from %s" \
    $cell_mw $macro_total $supply_volts [file tail $::env(PDN_TCL)]]
puts $report ""
puts $report [format "%-4s  %9s  %8s  %8s  %8s  %s" Net "Drop (mV)" "Drop (%)" "x (um)" "y (um)" Instance]
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
    set file [open $out/$net_name.voltage.csv]
    gets $file
    set worst {0.0 0 0 none}
    while {[gets $file line] >= 0} {
        lassign [split $line ,] inst pin layer x y voltage
        set drop [expr {abs($voltage - $volts)}]
        if {$drop > [lindex $worst 0]} {
            set worst [list $drop $x $y $inst]
        }
    }
    close $file
    lassign $worst drop x y inst
    puts $report [format "%-4s  %9.2f  %8.2f  %8.2f  %8.2f  %s" \
        $net_name [expr {$drop * 1e3}] [expr {100.0 * $drop / $supply_volts}] $x $y $inst]
}
close $report

# ------------------------------------------------------------------------------
# Current of each M7 strap
# ------------------------------------------------------------------------------
# A strap end supplies the current of every resistor that leaves its source
# square.
proc source_end {straps layer x y} {
    set key [format %.3f $x]
    if {$layer ne "M7" || ![dict exists $straps $key]} {
        return ""
    }
    lassign [dict get $straps $key] south north width
    if {$y <= $south + $width / 2 + 1e-4} {
        return "$key south"
    }
    if {$y >= $north - $width / 2 - 1e-4} {
        return "$key north"
    }
    return ""
}

set table [open $out/strap_currents.txt w]
puts $table [format "M7 strap currents, cells %.1f mW, macros %.1f mW, %.2f V" \
    $cell_mw $macro_total $supply_volts]
puts $table ""
puts $table [format "%-4s  %8s  %10s  %10s  %10s" Net "x (um)" "South (mA)" "North (mA)" "Total (mA)"]
foreach net_name {VDD VSS} {
    set straps [dict get $sources $net_name]
    set amps   {}
    set file   [open $out/$net_name.current.csv]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
        set end0 [source_end $straps $layer0 $x0 $y0]
        set end1 [source_end $straps $layer1 $x1 $y1]
        if {$end0 ne $end1} {
            foreach end [list $end0 $end1] {
                if {$end eq ""} {
                    continue
                }
                if {![dict exists $amps {*}$end]} {
                    dict set amps {*}$end 0.0
                }
                dict set amps {*}$end [expr {[dict get $amps {*}$end] + abs($current)}]
            }
        }
    }
    close $file

    set total   0.0
    set largest 0.0
    foreach key [lsort -real [dict keys $straps]] {
        set south [expr {[dict get $amps $key south] * 1e3}]
        set north [expr {[dict get $amps $key north] * 1e3}]
        set total [expr {$total + $south + $north}]
        set largest [expr {max($largest, $south + $north)}]
        puts $table [format "%-4s  %8.3f  %10.3f  %10.3f  %10.3f" $net_name $key $south $north [expr {$south + $north}]]
    }
    puts $table [format "%-4s  %d straps, %.2f mA in all, at most %.3f mA a strap" \
        $net_name [dict size $straps] $total $largest]
    puts $table ""
}
close $table
