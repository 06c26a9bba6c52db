# ------------------------------------------------------------------------------
# idle_power.tcl          idle against workload standard-cell power
# ------------------------------------------------------------------------------
set limit_pct         15.0
set corners           {SS TT}
set min_annotated_pct 95.0

proc fail {message} {
    puts "FAIL idle_power: $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc input_file {name} {
    set path [setting $name ""]
    if {$path eq ""} {
        fail "$name is not set"
    }
    if {![file isfile $path]} {
        fail "$name: $path not found"
    }
    return $path
}

proc capture {args} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $args} message]
    set text [sta::redirect_string_end]
    if {$status} {
        error $message
    }
    return $text
}

# ------------------------------------------------------------------------------
# One session for each corner
# ------------------------------------------------------------------------------
# Power of a second corner in the same session came out as zero, so every corner
# is analysed in a session of its own. The sessions run side by side.
if {[setting IDLE_POWER_CORNER ""] eq ""} {
    foreach name {NETLIST SPEF SDC IDLE_VCD WORKLOAD_VCD} {
        input_file $name
    }
    foreach corner $corners {
        set ::env(IDLE_POWER_CORNER) $corner
        set session($corner) [open "|timeout 3600 [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1" r]
    }
    set verdict PASS
    set figures {}
    foreach corner $corners {
        set output [read $session($corner)]
        catch {close $session($corner)}
        if {![regexp {(?n)^CORNER \S+ idle (\S+) workload (\S+) activity (\S+) (\S+)$} $output -> idle workload idle_pct workload_pct]} {
            set last [lindex [regexp -all -inline {(?n)^FAIL idle_power: .*$} $output] end]
            if {$last eq ""} {
                set last "FAIL idle_power: $corner session ended without a figure"
            }
            puts $last
            exit 1
        }
        if {$workload <= 0.0} {
            fail "no workload power at $corner"
        }
        set share [expr {100.0 * $idle / $workload}]
        if {$share > $limit_pct} {
            set verdict FAIL
        }
        lappend figures [format "%.1f%% at %s (%.3f of %.3f mW)" $share $corner [expr {1e3 * $idle}] [expr {1e3 * $workload}]]
    }
    puts [format "%s idle_power: idle %s, limit %.0f%%, activity on %.1f%% and %.1f%% of pins" \
        $verdict [join $figures ", "] $limit_pct $idle_pct $workload_pct]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# ------------------------------------------------------------------------------
# Corner session
# ------------------------------------------------------------------------------
# Kit Liberty notes, and black boxes that are checked below
suppress_msg 1212 198

# Standard-cell power in W: total less macros and pads
proc cell_power {} {
    set groups [sta::design_power [sta::cmd_scene]]
    return [expr {[lindex $groups 3] - [lindex $groups 19] - [lindex $groups 23]}]
}

proc read_activity {vcd scope} {
    read_vcd -scope $scope $vcd
    set report [capture report_activity_annotation]
    if {![regexp {unannotated\s+(\d+)} $report -> unannotated]} {
        fail "no annotation count after reading $vcd"
    }
    set total 0
    foreach {line source count} [regexp -all -inline {(?n)^(\w+)\s+(\d+)$} $report] {
        incr total $count
    }
    set annotated_pct [expr {$total > 0 ? 100.0 * ($total - $unannotated) / $total : 0.0}]
    if {$annotated_pct < $::min_annotated_pct} {
        fail [format "%s annotates %.1f%% of the pins (scope %s)" $vcd $annotated_pct $scope]
    }
    return $annotated_pct
}

if {[catch {
    set corner   $env(IDLE_POWER_CORNER)
    set netlist  [input_file NETLIST]
    set spef     [input_file SPEF]
    set sdc      [input_file SDC]
    set idle     [input_file IDLE_VCD]
    set workload [input_file WORKLOAD_VCD]
    set scope    [setting VCD_SCOPE tours_ipb_tb/dut]
    set top      [setting TOP tours_ipb]
    set lib_dir  [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM

    # Libraries, macros from their typical view
    set files [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_{RVT,LVT,SLVT}_${corner}_nldm_2*]]
    if {[llength $files] == 0} {
        fail "no $corner Liberty in $lib_dir"
    }
    foreach file [concat $files [lsort [glob -nocomplain $lib_dir/fakeram*.lib $lib_dir/fakeregfile*.lib]]] {
        read_liberty $file
    }

    read_verilog $netlist
    link_design $top

    # Physical-only cells have no Liberty and no power
    foreach instance [get_cells *] {
        if {[get_property $instance liberty_cell] eq "NULL"} {
            set master [get_property $instance ref_name]
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                fail "no Liberty for $master ([get_full_name $instance])"
            }
        }
    }
    read_sdc $sdc
    read_spef $spef

    # Every driver with a load has parasitics
    set parasitics [capture report_parasitic_annotation -report_unannotated]
    if {![regexp {Found \d+ unannotated} $parasitics]} {
        fail "no parasitic annotation count after reading $spef"
    }
    set missing {}
    set section ""
    foreach line [split $parasitics "\n"] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
            continue
        }
        if {![regexp {^ (\S.*)$} $line -> name]} {
            continue
        }
        if {$section eq "partial"} {
            lappend missing $name
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver ne ""} {
            set net [get_nets -quiet -of_objects $driver]
        } else {
            set net [get_nets -quiet $name]
        }
        if {$net eq ""} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
        if {[llength $loads] + [llength $outputs] > 0} {
            lappend missing $name
        }
    }
    if {[llength $missing] > 0} {
        fail "[llength $missing] loaded nets without parasitics from $spef, such as [lindex $missing 0]"
    }

    # Idle, then workload
    set idle_pct [read_activity $idle $scope]
    set idle_w [cell_power]
    set workload_pct [read_activity $workload $scope]
    set workload_w [cell_power]
} message]} {
    fail [lindex [split $message "\n"] 0]
}
puts "CORNER $corner idle $idle_w workload $workload_w activity $idle_pct $workload_pct"
exit 0
