#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eqcheck.tcl             proves a netlist of tours_ipb equal to the RTL
# ------------------------------------------------------------------------------

# Usage: tclsh tools/eqcheck.tcl NETLIST [STAGES] [WORK]

set repository [file dirname [file dirname [file normalize [info script]]]]
if {$argc < 1} {
    puts stderr "usage: eqcheck.tcl NETLIST \[STAGES\] \[WORK\]"
    exit 4
}
set netlist [file normalize [lindex $argv 0]]
set stages  [expr {$argc > 1 ? [lindex $argv 1] : ""}]
set work    [file join $repository build synth eqcheck]
if {$argc > 2} { set work [lindex $argv 2] }
set budget  [expr {[info exists env(EQCHECK_BUDGET_S)] ? $env(EQCHECK_BUDGET_S) : 3600}]
set threads [expr {[info exists env(EQCHECK_THREADS)] ? $env(EQCHECK_THREADS) : 4}]
set gatesyn [expr {[info exists env(GATESYN)] ? $env(GATESYN) : "gatesyn"}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# Scan mode of the proof: functional or capture
set scan_mode_low [expr {[info exists env(EQCHECK_SCAN_MODE_LOW)] && $env(EQCHECK_SCAN_MODE_LOW)}]
set mode functional
if {[info exists env(EQCHECK_MODE)] && $env(EQCHECK_MODE) ne ""} { set mode $env(EQCHECK_MODE) }
if {$mode ni {functional capture}} {
    puts stderr "eqcheck.tcl: EQCHECK_MODE is $mode, not functional or capture"
    exit 4
}
if {$mode eq "capture" && $scan_mode_low} {
    puts stderr "eqcheck.tcl: capture mode holds scan_mode high, so EQCHECK_SCAN_MODE_LOW cannot be set"
    exit 4
}

# eqcheck refuses paths through links, so everything is named by its real path
proc real_path {path} {
    return [file normalize [file join [file normalize $path] .]]
}
set work [real_path $work]
set platform_dir [real_path [file join $repository build platform asap7_m7]]
file delete -force [file join $work in]
file mkdir [file join $work in]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# Slow-corner cells of every flavour that the layout may use, and the
# power-free macro views
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    lappend libraries [file join $platform_dir macros $macro.lib]
}

# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------
# scan_out is tied low in the RTL and driven by the chains after stitching, so
# it is left out of both designs.
set library_words {}
foreach library $libraries { lappend library_words --lib $library }
# The ECO proves its netlist against its patched copy of the RTL
set rtl_dir [file join $repository rtl]
if {[info exists env(EQUIV_RTL_DIR)] && $env(EQUIV_RTL_DIR) ne ""} { set rtl_dir [file normalize $env(EQUIV_RTL_DIR)] }
set sources [lsort [glob [file join $rtl_dir *.sv]]]
set parameter_words {}
if {[info exists env(SYNTH_OPT_ENTRIES)] && $env(SYNTH_OPT_ENTRIES) ne ""} {
    set parameter_words [list -G OPT_ENTRIES=$env(SYNTH_OPT_ENTRIES)]
}

# A reference that cannot be written ends the job as eqcheck ends a refused one
if {[catch {exec $gatesyn ref --top tours_ipb {*}$library_words {*}$parameter_words --ignore-assertions \
        --remove-port scan_out --findings [file join $work in ref.findings] \
        -o [file join $work in ref.v] {*}$sources >@ stdout 2>@ stderr}]} {
    exit 4
}

# Where the RTL leaves a value open (x, undriven, full_case, parallel_case),
# any value of the netlist must pass there, so the job takes x as don't care.
set golden_x free
set channel [open [file join $work in ref.findings] r]
foreach line [split [read $channel] \n] {
    if {[regexp {^(x|undriven|full_case|parallel_case) } $line]} {
        puts "eqcheck.tcl: open value in the RTL, $line"
        set golden_x dont_care
    }
}
close $channel

# ------------------------------------------------------------------------------
# Netlist without scan_out
# ------------------------------------------------------------------------------
set channel [open $netlist r]
set text [read $channel]
close $channel
set header_end [string first ";" $text [string first "module tours_ipb" $text]]
set header [string range $text 0 $header_end]
if {![regsub {,\s*scan_out\M} $header {} header]} {
    error "eqcheck: no port scan_out in $netlist"
}
set text "$header[string range $text $header_end+1 end]"
if {![regsub -line {^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
    error "eqcheck: no declaration of scan_out in $netlist"
}
set channel [open [file join $work in net.v] w]
puts -nonewline $channel $text
close $channel

# Taps, fill and decaps of a placed netlist have no function
set physical {}
foreach {match master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $text] {
    if {$master ni $physical} { lappend physical $master }
}

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Functional mode leaves scan_mode free unless a proof asks for it low. Capture
# holds it high, which opens every clock gate through its test enable and
# holds the synchronized resets inactive.
set constants {{scan_en: 0}}
if {$scan_mode_low} {
    set constants {{scan_en: 0, scan_mode: 0}}
}
if {$mode eq "capture"} {
    set constants {{scan_en: 0, scan_mode: 1}}
}
puts "eqcheck.tcl: $mode mode, constants $constants"
set hints {[]}
if {$stages ne ""} {
    file copy [real_path $stages] [file join $work in stages]
    set hints {['in/stages']}
}
set quoted [lmap library $libraries {string cat ' $library '}]
set channel [open [file join $repository tools eqcheck.yaml] r]
set job [string map [list \
    LIBERTY_FILES "\[[join $quoted {, }]\]" \
    CONSTANTS $constants \
    GOLDEN_X $golden_x \
    HINTS $hints \
    IGNORED_CELLS "\[[join [lmap master $physical {string cat ' $master '}] {, }]\]" \
    BUDGET_WALL_S $budget \
    THREADS $threads] [read $channel]]
close $channel
set channel [open [file join $work job.yaml] w]
puts -nonewline $channel $job
close $channel

cd $work
set status [catch {exec $eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status == 0} { exit 0 }
set code [lindex [dict get $options -errorcode] 0]
if {$code eq "CHILDSTATUS"} {
    exit [lindex [dict get $options -errorcode] 2]
}
puts stderr $result
exit 5
