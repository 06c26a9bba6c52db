#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# check_stack_lef.tcl     technology LEF ends at M7
# ------------------------------------------------------------------------------

# Usage: tclsh checks/check_stack_lef.tcl TECH.lef

set above_m7 {V7 M8 V8 M9 V9 Pad}

if {$argc != 1} {
    puts stderr "usage: check_stack_lef.tcl TECH.lef"
    exit 2
}
set path [lindex $argv 0]
if {[catch {open $path r} channel]} {
    puts stderr "check_stack_lef: cannot read $path"
    exit 1
}
set lines [split [read $channel] \n]
close $channel

# Definitions in stack order, and every reference inside vias and macros
set faults   {}
set stack    {}
set current  ""
set number   0
foreach line $lines {
    incr number
    set line [regsub {#.*$} $line {}]
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set current $name
        if {$name in $above_m7} {
            lappend faults "$path:$number: layer $name is defined"
        }
        continue
    }
    if {$current ne "" && [regexp {^\s*TYPE\s+(ROUTING|CUT)\s*;} $line -> type]} {
        if {[lsearch -index 0 $stack $current] < 0} {
            lappend stack [list $current $type $number]
        }
        continue
    }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $current} {
        set current ""
        continue
    }
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name] && $name in $above_m7} {
        lappend faults "$path:$number: a via or macro uses layer $name"
    }
}

# M7 is the last routing or cut layer
set top [lsearch -index 0 $stack M7]
if {$top < 0 || [lindex $stack $top 1] ne "ROUTING"} {
    lappend faults "$path: no routing layer M7"
} else {
    foreach layer [lrange $stack $top+1 end] {
        lassign $layer name type number
        lappend faults "$path:$number: [string tolower $type] layer $name lies above M7"
    }
}

if {[llength $faults]} {
    puts stderr [join $faults \n]
    puts stderr "check_stack_lef: FAIL, [llength $faults] faults"
    exit 1
}
set names [lmap layer $stack {lindex $layer 0}]
puts "check_stack_lef: PASS, [llength $names] routing and cut layers, [lindex $names 0] to M7"
