# ------------------------------------------------------------------------------
# macros.tcl         Macro places and keep-outs
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Macro corners go on every eighth row, where the M4 pins are on track
set row_height  [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set macro_pitch [expr {8 * $row_height}]
set site_width  [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]

# Row pieces between a macro and the core edge, or between two macros, are
# kept this long at least, so that each still holds a tap once the halos are cut
set min_row_piece 16.0

proc snap {value pitch origin} {
    return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] \
                 [expr {double([$master getHeight]) / $dbu}]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "Macro %-40s %-4s at %.3f %.3f" [$inst getName] $orientation \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Data row
# ------------------------------------------------------------------------------
# The data array names its banks by way-pair and half (g_pair[p].g_half[h],
# half 0 holding bits 255 to 0).
set banks [dict create]
foreach inst [macros_of fakeram7_64x256] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {pair\[([01])\]\.g_half\[([01])\]} $name -> pair half]} {
        error "macros.tcl: no way-pair or half in [$inst getName]"
    }
    dict set banks p$pair[lindex {lo hi} $half] $inst
}
if {[dict size $banks] != 4} {
    error "macros.tcl: expected four data banks, found [dict size $banks]"
}

set channel_width 20.0
lassign [macro_size [dict get $banks p0lo]] bank_width bank_height

set row_y [snap [expr {($core_y0 + $core_y1 - $bank_height) / 2}] $macro_pitch $core_y0]
set row_top [expr {$row_y + $bank_height}]

# West to east: P0lo, low channel, P1lo, P0hi, high channel, P1hi
set x_p1hi [expr {$core_x1 - $bank_width}]
set x_p0hi [expr {$x_p1hi - $channel_width - $bank_width}]
set x_p1lo [expr {$x_p0hi - $bank_width}]
set x_p0lo [expr {$x_p1lo - $channel_width - $bank_width}]

place [dict get $banks p0lo] $x_p0lo $row_y MY
place [dict get $banks p1lo] $x_p1lo $row_y R0
place [dict get $banks p0hi] $x_p0hi $row_y MY
place [dict get $banks p1hi] $x_p1hi $row_y R0

set low_channel  [list [expr {$x_p0lo + $bank_width}] $x_p1lo]
set high_channel [list [expr {$x_p0hi + $bank_width}] $x_p1hi]

# ------------------------------------------------------------------------------
# Filter
# ------------------------------------------------------------------------------
# Flush with the west edge, pins facing east, level with the data row
set filter [lindex [macros_of fakeram7_256x32] 0]
lassign [macro_size $filter] filter_width filter_height
set filter_y [snap [expr {$row_y + ($bank_height - $filter_height) / 2}] $macro_pitch $core_y0]
place $filter $core_x0 $filter_y MY

set filter_gap [expr {$x_p0lo - $core_x0 - $filter_width}]
if {$filter_gap < $min_row_piece} {
    error [format "macros.tcl: %.1f um between filter and data row, rows there get no taps" $filter_gap]
}

# ------------------------------------------------------------------------------
# Tags
# ------------------------------------------------------------------------------
# Two facing pairs, centred over P0lo at the top of the north band. Each pair
# shares a channel, and the pairs abut back to back. The tags block M1 to M4,
# so routes that cross them have M6 alone. Centred in the band they sat level
# with the tag logic and global routing overflowed over them, so they sit at
# the top with that logic below.
set tags [macros_of fakeregfile_32x46]
lassign [macro_size [lindex $tags 0]] tag_width tag_height
set tag_channel $min_row_piece

set group_width [expr {4 * $tag_width + 2 * $tag_channel}]
set group_x [expr {$x_p0lo + $bank_width / 2 - $group_width / 2}]
set group_x [expr {max($group_x, $core_x0 + $min_row_piece)}]
set group_x [snap $group_x $site_width $core_x0]
set tag_y [expr {$core_y0 + floor(($core_y1 - $core_y0 - $tag_height) / $macro_pitch) * $macro_pitch}]

set tag_x [list $group_x \
                [expr {$group_x + $tag_width + $tag_channel}] \
                [expr {$group_x + 2 * $tag_width + $tag_channel}] \
                [expr {$group_x + 3 * $tag_width + 2 * $tag_channel}]]
foreach inst $tags x $tag_x orientation {MY R0 MY R0} {
    place $inst $x $tag_y $orientation
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
# Macro inputs need hold buffers at the fast corner, so the areas in front of
# the pins are held to half density. The areas stop 1.5 um short of the macros,
# since the end caps beside a macro may not lie under a blockage.
set pin_density 50
set cap_margin  1.5

proc keep_out {x0 y0 x1 y1 density} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $density
    puts [format "Keep-out %.2f %.2f %.2f %.2f at %d%%" $x0 $y0 $x1 $y1 $density]
}

foreach channel [list $low_channel $high_channel] {
    lassign $channel x0 x1
    keep_out [expr {$x0 + $cap_margin}] $row_y [expr {$x1 - $cap_margin}] $row_top $pin_density
}

foreach pair {{0 1} {2 3}} {
    set west [lindex $tags [lindex $pair 0]]
    set east [lindex $tags [lindex $pair 1]]
    set x0 [expr {double([[$west getBBox] xMax]) / $dbu + $cap_margin}]
    set x1 [expr {double([[$east getBBox] xMin]) / $dbu - $cap_margin}]
    keep_out $x0 $tag_y $x1 [expr {$tag_y + $tag_height}] $pin_density
}

set filter_x1 [expr {$core_x0 + $filter_width + $cap_margin}]
keep_out $filter_x1 $filter_y [expr {$filter_x1 + 6.0}] [expr {$filter_y + $filter_height}] $pin_density
