#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# eqcheck_netlists.tcl    proves a netlist equal to another, by register
# ------------------------------------------------------------------------------

# Usage: tclsh tools/eqcheck_netlists.tcl GOLDEN CANDIDATE WORK

set repository [file dirname [file dirname [file normalize [info script]]]]
if {$argc != 3} {
    puts stderr "usage: eqcheck_netlists.tcl GOLDEN CANDIDATE WORK"
    exit 4
}
set budget  [expr {[info exists env(EQCHECK_BUDGET_S)] ? $env(EQCHECK_BUDGET_S) : 1800}]
set threads [expr {[info exists env(EQCHECK_THREADS)] ? $env(EQCHECK_THREADS) : 4}]
set eqcheck [expr {[info exists env(EQCHECK)] ? $env(EQCHECK) : "eqcheck"}]

# Scan mode of the proof: functional or capture
set mode functional
if {[info exists env(EQCHECK_MODE)] && $env(EQCHECK_MODE) ne ""} { set mode $env(EQCHECK_MODE) }
if {$mode ni {functional capture}} {
    puts stderr "eqcheck_netlists.tcl: EQCHECK_MODE is $mode, not functional or capture"
    exit 4
}

# eqcheck refuses paths through links
proc real_path {path} {
    return [file normalize [file join [file normalize $path] .]]
}
set work [real_path [lindex $argv 2]]
set platform_dir [real_path [file join $repository build platform asap7_m7]]
file delete -force [file join $work in]
file mkdir [file join $work in]

set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend libraries {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
    }
}
foreach macro {fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32} {
    lappend libraries [file join $platform_dir macros $macro.lib]
}

# scan_out is tied low before stitching and driven by the chains after it, so
# it is left out of both netlists
set physical {}
foreach {name path} [list golden [lindex $argv 0] net [lindex $argv 1]] {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set header_end [string first ";" $text [string first "module tours_ipb" $text]]
    set header [string range $text 0 $header_end]
    if {![regsub {,\s*scan_out\M} $header {} header]} {
        error "eqcheck_netlists: no port scan_out in $path"
    }
    set text "$header[string range $text $header_end+1 end]"
    if {![regsub -line {^(\s*)output(\s+\[[^\]]*\])?\s+scan_out\s*;} $text {\1wire\2 scan_out;} text]} {
        error "eqcheck_netlists: no declaration of scan_out in $path"
    }
    set channel [open [file join $work in $name.v] w]
    puts -nonewline $channel $text
    close $channel
    foreach {match master} [regexp -all -inline -line {^\s*((?:TAPCELL|FILLER|DECAP)\w*)\s} $text] {
        if {$master ni $physical} { lappend physical $master }
    }
}

# Functional mode holds scan_mode at 0, as the layout's repair reads it.
# Capture holds it at 1, which opens every clock gate through its test enable
# and holds the synchronized resets inactive.
set constants {{scan_en: 0, scan_mode: 0}}
if {$mode eq "capture"} {
    set constants {{scan_en: 0, scan_mode: 1}}
}
puts "eqcheck_netlists.tcl: $mode mode, constants $constants"

set quoted [lmap library $libraries {string cat ' $library '}]
set channel [open [file join $repository tools eqcheck_paired.yaml] r]
set job [string map [list \
    LIBERTY_FILES "\[[join $quoted {, }]\]" \
    CONSTANTS $constants \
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
