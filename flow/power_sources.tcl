# ------------------------------------------------------------------------------
# power_sources.tcl  Sign-off feed points at the M7 strap ends
# ------------------------------------------------------------------------------

set database $::env(SOURCES_DATABASE)
if {[file extension $database] eq ".def"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# One point at each end of every M7 strap
# ------------------------------------------------------------------------------
# Each point lies half a strap width in from the end, so that it falls on the
# strap's own metal.
foreach net_name {VDD VSS} {
    set ends {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire getDX] > [$wire getDY]} {
                continue
            }
            set x     [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set width [expr {double([$wire getDX]) / $dbu}]
            lappend ends [list $x \
                [expr {[$wire yMin] / double($dbu) + $width / 2}] \
                [expr {[$wire yMax] / double($dbu) - $width / 2}]]
        }
    }

    puts "sources.$net_name = \["
    foreach end [lsort -real -index 0 $ends] {
        lassign $end x south north
        puts [format {    ["M7", %.3f, %.3f], ["M7", %.3f, %.3f],} $x $south $x $north]
    }
    puts "\]"
}
