# ------------------------------------------------------------------------------
# spare_cells.tcl    Spare cells for metal-only changes
# ------------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        error "spare_cells.tcl: [$inst getName] is already placed"
    }
}

# ------------------------------------------------------------------------------
# Mixes
# ------------------------------------------------------------------------------
# Masters and counts of each group, all RVT, which leaks least while a spare
# waits. ASAP7 has no mux, so AO22 with an inverter stands in for one.

# Age counts of the filter's two update slots: 5-bit counts held inverted,
# their incrementers, the shift of slot 1 into slot 0, the compare with 31,
# the forced drop and the slot gate's enable, with a third more for polarity
# and hold. The age counts' ten flops need a clock gate of their own: an
# ICGx1 would drive them at about 62 ps of slew at the typical corner, over
# the 60 ps limit, so the gate is an ICGx3, with two BUFx4f for a split load.
set filter_mix {
    SDFHx1  12  XNOR2x1 10  XOR2x1   2  AND2x2   6  AND3x1   5  AND4x1   3
    AO221x1  6  OR2x2    6  OR3x1    2  NAND2x1  4  NOR2x1   2  INVx1    4
    BUFx2    4  AO21x1   2  OA21x2   2  ICGx3    1  BUFx4f   2
}

# The aged slots added to the dropped updates of counter 16
set counters_mix {
    SDFHx1   2  XOR2x1   3  AO221x1  2  OR2x2    2  AND2x2   2  NAND2x1  2
    NOR2x1   2  INVx1    3  BUFx2    2  AO21x1   1  OA21x2   1  ICGx1    1
}

set general_mix {
    SDFHx1   2  NAND2x1  4  NOR2x1   4  INVx1    4  BUFx2    2  AND2x2   1
    OR2x2    1  AO21x1   2  OA21x2   2  AO22x1   2  XOR2x1   1  XNOR2x1  1
    ICGx1    1
}

# ------------------------------------------------------------------------------
# Group creation
# ------------------------------------------------------------------------------
# Inputs of AND, NAND and OA cells are tied high and all others low, so that
# a spare used with fewer inputs keeps its unused pins as they are. Flops and
# clock gates get their clock tied low, off the tree, and are left without
# dont_touch, because a dont_touch flop stops the tree builder. A dont_touch
# net takes no new pin, so the tie nets are marked last, and an ECO must clear
# the mark on a spare and its tie net before it moves their pins. Each spare
# records its master as the property spare_master, from which the ECO round
# gives back a spare's cell if a repair has changed it.
proc spare_group {group mix x y} {
    set db    [ord::get_db]
    set block [ord::get_db_block]

    set low  [odb::dbNet_create $block spare_${group}_lo]
    set high [odb::dbNet_create $block spare_${group}_hi]
    set cells {}
    foreach {tie pin net} [list lo L $low hi H $high] {
        set master [$db findMaster TIE[string toupper $tie]x1_ASAP7_75t_R]
        set inst [odb::dbInst_create $block $master spare_${group}_tie_$tie]
        odb::dbStringProperty_create $inst spare_master [$master getName]
        [$inst findITerm $pin] connect $net
        lappend cells $inst
    }

    set count 0
    foreach {function number} $mix {
        set master [$db findMaster ${function}_ASAP7_75t_R]
        if {$master eq "NULL"} {
            error "spare_cells.tcl: no master ${function}_ASAP7_75t_R"
        }
        set sequential [regexp {^(SDF|ICG)} $function]
        set net [expr {[regexp {^(AND|NAND|OA)} $function] ? $high : $low}]
        for {set i 0} {$i < $number} {incr i} {
            set inst [odb::dbInst_create $block $master spare_${group}_$count]
            odb::dbStringProperty_create $inst spare_master [$master getName]
            incr count
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect [expr {$sequential ? $low : $net}]
                }
            }
            lappend cells $inst
        }
    }

    # Rows of a square of twice the cells' area, centred on the point
    set area 0
    foreach inst $cells {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    set side [expr {round(sqrt(2.0 * $area))}]
    set left [expr {$x - $side / 2}]
    set column $left
    set row [expr {$y - $side / 2}]
    foreach inst $cells {
        set master [$inst getMaster]
        if {$column + [$master getWidth] > $left + $side} {
            set column $left
            incr row [$master getHeight]
        }
        $inst setLocation $column $row
        $inst setPlacementStatus PLACED
        if {![regexp {^(SDF|ICG)} [$master getName]]} {
            $inst setDoNotTouch 1
        }
        incr column [expr {2 * [$master getWidth]}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    puts [format "Spare cells: group %-9s %3d cells at (%.1f, %.1f) um" $group [llength $cells] \
        [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
    return [llength $cells]
}

# ------------------------------------------------------------------------------
# Free places
# ------------------------------------------------------------------------------
# A group's square, at most 8 um wide, keeps 3 um from every macro, which
# leaves the macros' pin edges to hold buffers, and stays inside the core.
set core      [$block getCoreArea]
set margin    [expr {3 * $dbu}]
set half_side [expr {4 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $margin - $half_side}] [expr {[$box yMin] - $margin - $half_side}] \
                             [expr {[$box xMax] + $margin + $half_side}] [expr {[$box yMax] + $margin + $half_side}]]
    }
}
if {[llength $macros] != 9} {
    error "spare_cells.tcl: found [llength $macros] macros, expected 9"
}

# The nearest point to x y, within reach, whose square clears every macro, or
# nothing
proc free_place {x y reach} {
    upvar 1 macros macros core core half_side half_side
    set x0 [expr {[$core xMin] + $half_side}]
    set y0 [expr {[$core yMin] + $half_side}]
    set x1 [expr {[$core xMax] - $half_side}]
    set y1 [expr {[$core yMax] - $half_side}]
    set xs [list $x]
    set ys [list $y]
    foreach box $macros {
        lassign $box left bottom right top
        lappend xs [expr {$left - 1}] [expr {$right + 1}]
        lappend ys [expr {$bottom - 1}] [expr {$top + 1}]
    }
    set places {}
    foreach px $xs {
        foreach py $ys {
            lappend places [list $px $py]
        }
    }
    set best {}
    set best_distance $reach
    foreach place $places {
        lassign $place px py
        if {$px < $x0 || $px > $x1 || $py < $y0 || $py > $y1} continue
        set clear 1
        foreach box $macros {
            lassign $box left bottom right top
            if {$px > $left && $px < $right && $py > $bottom && $py < $top} {
                set clear 0
                break
            }
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$clear && $distance <= $best_distance} {
            set best [list $px $py]
            set best_distance $distance
        }
    }
    return $best
}

# ------------------------------------------------------------------------------
# Groups beside the filter's slots and counter 16
# ------------------------------------------------------------------------------
# Each group is centred on the standard cells whose names begin with its
# prefix, so that age counts on the held updates and their loss count need
# short wires.
set total  0
set placed {}
foreach {group prefix mix} [list \
        filter   {u_core.u_filter.slot_}                  $filter_mix \
        counters {u_core.u_counters.g_counter\[16\].}     $counters_mix] {
    set sum_x 0
    set sum_y 0
    set found 0
    foreach inst [$block getInsts] {
        if {[string first $prefix [$inst getName]] != 0 || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr found
    }
    if {$found == 0} {
        error "spare_cells.tcl: no cell named $prefix*"
    }
    set place [free_place [expr {$sum_x / $found}] [expr {$sum_y / $found}] [expr {40 * $dbu}]]
    if {$place eq {}} {
        error "spare_cells.tcl: no free place within 40 um of the $found cells of $prefix*"
    }
    incr total [spare_group $group $mix {*}$place]
    lappend placed $place
}

# ------------------------------------------------------------------------------
# General groups
# ------------------------------------------------------------------------------
# One group on each point of a 5 by 3 grid over the core, moved clear of the
# macros by at most half a pitch. A point that lands within 15 um of a group
# already placed is dropped, which leaves one group in each channel between
# data macros and none beside the filter's own.
set columns 5
set rows    3
set pitch_x [expr {([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $rows}]
set reach   [expr {min($pitch_x, $pitch_y) / 2}]
set spacing [expr {15 * $dbu}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set place [free_place [expr {[$core xMin] + $pitch_x * $column + $pitch_x / 2}] \
                              [expr {[$core yMin] + $pitch_y * $row + $pitch_y / 2}] $reach]
        if {$place eq {}} continue
        lassign $place x y
        set near 0
        foreach other $placed {
            if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
                set near 1
            }
        }
        if {$near} continue
        incr total [spare_group grid_${column}_$row $general_mix $x $y]
        lappend placed $place
    }
}

global_connect
puts "Spare cells: $total in [llength $placed] groups"
