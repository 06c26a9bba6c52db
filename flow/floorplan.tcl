# ------------------------------------------------------------------------------
# floorplan.tcl      Die and core from the synthesized area
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell and macro area
# ------------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
# The core is 3:2 and a whole number of rows high. Each row of height adds 7.5
# sites of width, so the row count is made even.
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect      $::env(FLOORPLAN_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set rows        [expr {int(ceil(sqrt($core_target / $aspect) / $row_height))}]
set rows        [expr {$rows + $rows % 2}]
set sites       [expr {int(round($rows * $row_height * $aspect / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------
# The bottom margin of 8 rows (2.16 um) is also a whole number of M4 tracks, so
# macros placed on every eighth row keep their M4 pins on track. The side margin
# is 1.5 times as wide, which keeps the die at 3:2.
set margin_y    [expr {8 * $row_height}]
set margin_x    [expr {$aspect * $margin_y}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Floorplan: cell area %.1f um2, macro area %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%d rows of %d sites), die %.3f x %.3f um" \
    $core_width $core_height $rows $sites $die_width $die_height]
puts [format "Floorplan: utilization %.1f%% (target %s%%)" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $::env(FLOORPLAN_UTILIZATION)]
