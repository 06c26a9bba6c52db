# ------------------------------------------------------------------------------
# synth.tcl               gatesyn synthesis of tours_ipb
# ------------------------------------------------------------------------------

# Usage: gatesyn tools/synth.tcl [platform folder] [output folder]

set repository   [file dirname [file dirname [file normalize [info script]]]]
set platform_dir [file join $repository build platform asap7_m7]
set output_dir   [file join $repository build synth]
if {[llength $argv] > 0} { set platform_dir [file normalize [lindex $argv 0]] }
if {[llength $argv] > 1} { set output_dir [file normalize [lindex $argv 1]] }
set report_dir [file join $output_dir reports]
file mkdir $report_dir

set threads 4
if {[info exists env(SYNTH_THREADS)] && $env(SYNTH_THREADS) ne ""} { set threads $env(SYNTH_THREADS) }
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow corner only. LVT is read first, so that it sets the units and gives the
# flops and clock gates, then SLVT for the paths that need it, then the macros.
set lib_dir [file join $platform_dir lib NLDM]
foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
        if {[llength $files] != 1} {
            error "synth: expected one $group $vt SS library in $lib_dir"
        }
        read_liberty $files
    }
}
set macros {fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32}
foreach macro $macros {
    read_liberty [file join $platform_dir macros $macro.lib]
}

# Flops without a scan twin, latches and asynchronous flops have no place in a
# full-scan design, and the scan flops are swapped in after the floorplan. The
# platform's own list bars the small xp cells, HAxp5 among them. FAx1 stays
# allowed, since barring it changed neither slack nor area.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQNx1_ASAP7*
    DHLx*_ASAP7* DLLx*_ASAP7*
    SDF*_ASAP7*
}

# ------------------------------------------------------------------------------
# Layout estimate
# ------------------------------------------------------------------------------
read_lef [file join $platform_dir lef asap7_tech_1x_m7.lef]
foreach vt {L SL} {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro $macros {
    read_lef [file join $platform_dir lef $macro.lef]
}
flow_source [file join $platform_dir setRC.tcl]

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their names, their polarity and their copies, so that the
# sign-off check against the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
# A size trial may set OPT_ENTRIES on the top, while the RTL default stays
if {[info exists env(SYNTH_OPT_ENTRIES)] && $env(SYNTH_OPT_ENTRIES) ne ""} {
    read_rtl -parameter OPT_ENTRIES=$env(SYNTH_OPT_ENTRIES)
    puts "synth: OPT_ENTRIES $env(SYNTH_OPT_ENTRIES)"
}
# Another source folder: the ECO's patched copy of the RTL, or a mutant's
set rtl_dir [file join $repository rtl]
if {[info exists env(SYNTH_RTL_DIR)] && $env(SYNTH_RTL_DIR) ne ""} { set rtl_dir [file normalize $env(SYNTH_RTL_DIR)] }
read_rtl -top tours_ipb -ignore_assertions [lsort [glob [file join $rtl_dir *.sv]]]
read_sdc -read_dir /opt/signoff [file join $repository constraints func.sdc]

# Clock gates, the cell u_icg of every ipb_clock_gate, stay as instantiated,
# also one whose enable synthesis proves constant.
set clock_gates [get_cells *u_icg]
puts "synth: [llength $clock_gates] clock gates kept"
set_dont_touch $clock_gates

# Synthesis aims 5% beyond the layout's late derate, which leaves room for
# placement and for the scan multiplexers that replace the plain flops.
set_timing_derate -late -cell_delay 1.10

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
synthesize -stages [file join $output_dir stages]
write_netlist [file join $output_dir tours_ipb.synth.v]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
report_results                       > [file join $report_dir results.txt]
report_estimate -path_count 4        > [file join $report_dir estimate.txt]
report_checks -path_count 40         > [file join $report_dir checks.txt]
report_checks -path_count 200 -format end > [file join $report_dir endpoints.txt]
report_cell_usage -flat              > [file join $report_dir cells.txt]
report_check_types                   > [file join $report_dir electrical.txt]

# Cells by class and threshold voltage
set classes {
    flop         {^(DFF|SDF)}
    clock_gate   {^ICG}
    buffer       {^(BUF|HB)}
    inverter     {^(INV|CKINV)}
    tie          {^TIE}
    macro        {^fake}
}
set counts [dict create total 0 logic 0 lvt 0 slvt 0 area 0.0]
foreach name [dict keys $classes] { dict set counts $name 0 }
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set class logic
    foreach {name pattern} $classes {
        if {[regexp $pattern $master]} {
            set class $name
            break
        }
    }
    dict incr counts $class
    dict incr counts total
    if {[string match *_ASAP7_75t_SL $master]} { dict incr counts slvt }
    if {[string match *_ASAP7_75t_L $master]} { dict incr counts lvt }
    set area [get_property $cell area]
    if {$area ne ""} {
        dict set counts area [expr {[dict get $counts area] + $area}]
    }
}
set standard [expr {[dict get $counts total] - [dict get $counts macro]}]
set channel [open [file join $report_dir classes.txt] w]
foreach name {total flop clock_gate buffer inverter tie logic macro lvt slvt} {
    puts $channel [format "%-12s %8d" $name [dict get $counts $name]]
}
puts $channel [format "%-12s %8.1f %%" slvt_share [expr {100.0 * [dict get $counts slvt] / max(1, $standard)}]]
puts $channel [format "%-12s %8.1f um2" area [dict get $counts area]]
puts $channel [format "%-12s %8.1f ps" worst_slack [worst_slack -max]]
close $channel
