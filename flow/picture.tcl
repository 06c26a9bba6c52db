# ------------------------------------------------------------------------------
# picture.tcl        Layout picture of a saved stage
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Congestion boxes from a report of global routing. They are drawn as M7
# obstructions, 0.4 um wider on each side, because the picture shows no
# markers. The session is never saved.
if {[info exists ::env(PICTURE_MARKERS)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M7]
    set report [open $::env(PICTURE_MARKERS)]
    while {[gets $report line] >= 0} {
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
            odb::dbObstruction_create $block $layer \
                [expr {round(($x0 - 0.4) * $dbu)}] [expr {round(($y0 - 0.4) * $dbu)}] \
                [expr {round(($x1 + 0.4) * $dbu)}] [expr {round(($y1 + 0.4) * $dbu)}]
        }
    }
    close $report
}

# At this size the cells are drawn as a placement density map, which keeps the
# file small. The grid and the keep-outs are left out. A routed stage shows
# the macros and its wires on the layers named.
set options [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement false}]
if {[info exists ::env(PICTURE_MARKERS)]} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] eq "M7"}]]
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} elseif {[info exists ::env(PICTURE_MARK)]} {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        lappend options -display_option [list "Layers/[$layer getName]" [expr {[$layer getName] eq "M7"}]]
    }
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
} elseif {![info exists ::env(PICTURE_LAYERS)]} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
} else {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
        set shown [expr {[$layer getName] in $::env(PICTURE_LAYERS)}]
        lappend options -display_option [list "Layers/[$layer getName]" $shown]
    }
}
# Cells named in a list, one name first on each line, are drawn as M7
# obstructions 1 um wider on each side, like the congestion boxes above
if {[info exists ::env(PICTURE_MARK)]} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set layer [[ord::get_db_tech] findLayer M7]
    set channel [open $::env(PICTURE_MARK)]
    set marked 0
    while {[gets $channel line] >= 0} {
        set name [lindex [split $line] 0]
        if {$name eq ""} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "picture: no cell $name"
        }
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer \
            [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] \
            [expr {[$box xMax] + $dbu}] [expr {[$box yMax] + $dbu}]
        incr marked
    }
    close $channel
    if {$marked == 0} {
        error "picture: no cell to mark in $::env(PICTURE_MARK)"
    }
}
if {[info exists ::env(PICTURE_AREA)]} {
    lappend options -area $::env(PICTURE_AREA)
}
save_image -width 700 {*}$options $::env(PICTURE_PNG)
