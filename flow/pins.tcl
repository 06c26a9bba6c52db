# ------------------------------------------------------------------------------
# pins.tcl           Pins by edge and bus
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set die    [$block getDieArea]
set die_x0 [expr {double([$die xMin]) / $dbu}]
set die_x1 [expr {double([$die xMax]) / $dbu}]

proc ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc macro_box {master_name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set b [$inst getBBox]
        set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
        if {$box eq {}} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] \
                          [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] \
                          [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    return [lmap value $box {expr {double($value) / $dbu}}]
}

# Spreads ports evenly from low to high along an edge, each on a track of its
# own with a free track on either side. Tracks already taken on that edge are
# passed over.
proc spread {names layer_name edge low high taken_name} {
    upvar 1 $taken_name taken
    set block [ord::get_db_block]
    set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set grid  [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    if {$edge in {north south}} {
        set coordinates [$grid getGridX]
    } else {
        set coordinates [$grid getGridY]
    }
    set origin [lindex $coordinates 0]
    set step   [expr {[lindex $coordinates 1] - $origin}]
    set last   [expr {[llength $coordinates] - 1}]

    set count [llength $names]
    set span  [expr {($high - $low) / $count}]
    set index 0
    foreach name $names {
        set target [expr {round((($low + ($index + 0.5) * $span) * $dbu - $origin) / $step)}]
        set track -1
        for {set offset 0} {$offset <= $last} {incr offset} {
            foreach candidate [list [expr {$target + $offset}] [expr {$target - $offset}]] {
                if {$candidate < 2 || $candidate > $last - 2} continue
                if {[info exists taken($edge,[expr {$candidate - 1}])]} continue
                if {[info exists taken($edge,$candidate)]} continue
                if {[info exists taken($edge,[expr {$candidate + 1}])]} continue
                set track $candidate
                break
            }
            if {$track >= 0} break
        }
        if {$track < 0} {
            error "pins.tcl: no free track for $name on the $edge edge"
        }
        set taken($edge,$track) 1

        set along [expr {double($origin + $track * $step) / $dbu}]
        switch $edge {
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
            south { set location [list $along [expr {double([$die yMin]) / $dbu}]] }
            west  { set location [list [expr {double([$die xMin]) / $dbu}] $along] }
        }
        place_pin -pin_name $name -layer $layer_name -location $location -force_to_die_boundary
        incr index
    }
}

proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        lappend merged {*}[concat $a $b]
    }
    return $merged
}

proc bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

array set taken {}

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------
# Channels lie between the data banks whose pins face each other. Banks in MY
# have their pins on the east side.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
        set box [$inst getBBox]
        lappend banks [list [expr {double([$box xMin]) / $dbu}] \
                            [expr {double([$box xMax]) / $dbu}] [$inst getOrient]]
    }
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] != 4} {
    error "pins.tcl: expected four data banks"
}
set low_banks    [list [lindex $banks 0 0] [lindex $banks 1 1]]
set high_banks   [list [lindex $banks 2 0] [lindex $banks 3 1]]
set low_channel  [expr {([lindex $banks 0 1] + [lindex $banks 1 0]) / 2}]
set high_channel [expr {([lindex $banks 2 1] + [lindex $banks 3 0]) / 2}]

set tag_box    [macro_box fakeregfile_32x46]
set filter_box [macro_box fakeram7_256x32]
set centre_x   [expr {($die_x0 + $die_x1) / 2}]

# ------------------------------------------------------------------------------
# North, L1I lookup and promotion
# ------------------------------------------------------------------------------
# Each half's line data spreads over its channel and the banks beside it
spread [bits prom_data 0 255]   M5 north {*}$low_banks  taken
spread [bits prom_data 256 511] M5 north {*}$high_banks taken

set prom_control [concat [ports prom_valid] [ports prom_grant] [ports prom_err] [ports prom_paddr*]]
spread $prom_control M5 north [expr {$low_channel - 10}] [expr {$low_channel + 10}] taken

set tag_x [expr {([lindex $tag_box 0] + [lindex $tag_box 2]) / 2}]
spread [ports dmd_*] M5 north [expr {$tag_x - 12}] [expr {$tag_x + 12}] taken

# ------------------------------------------------------------------------------
# South, L2 fill, request and cascade
# ------------------------------------------------------------------------------
# 512 data pins a half over 60 um centred on its channel
set data_span 60.0
spread [interleave [bits fill_data 0 255] [bits casc_data 0 255]] M5 south \
    [expr {$low_channel - $data_span / 2}] [expr {$low_channel + $data_span / 2}] taken
spread [interleave [bits fill_data 256 511] [bits casc_data 256 511]] M5 south \
    [expr {$high_channel - $data_span / 2}] [expr {$high_channel + $data_span / 2}] taken

spread {clk_l2 rst_l2_n} M5 south [expr {$centre_x - 1}] [expr {$centre_x + 1}] taken

set fill_control [concat [ports fill_valid] [ports fill_ready] [ports fill_id*]]
set casc_control [concat [ports casc_valid] [ports casc_credit] [ports casc_prio] [ports casc_paddr*]]
spread [concat $fill_control $casc_control] M5 south \
    [expr {$centre_x + 2}] [expr {$centre_x + 10}] taken
spread [ports fill_inv_*] M5 south [expr {$centre_x + 11}] [expr {$centre_x + 19}] taken

set preq_x [expr {([lindex $filter_box 2] + $low_channel - $data_span / 2) / 2}]
spread [ports preq_*] M5 south [expr {$preq_x - 6}] [expr {$preq_x + 6}] taken

# ------------------------------------------------------------------------------
# West, prefetcher, APB and scan
# ------------------------------------------------------------------------------
spread [ports cand_*] M4 west [lindex $filter_box 1] [lindex $filter_box 3] taken

set apb_low [expr {[lindex $filter_box 3] + 4}]
spread [concat pclk presetn [ports apb_*]] M4 west $apb_low [expr {$apb_low + 16}] taken

set scan_high [expr {[lindex $filter_box 1] - 4}]
spread [ports scan_*] M4 west [expr {$scan_high - 6}] $scan_high taken

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "pins.tcl: [llength $unplaced] ports unplaced, such as [lrange $unplaced 0 4]"
}
puts "Pins: [llength [$block getBTerms]] ports placed"
