#!/usr/bin/env tclsh
# ------------------------------------------------------------------------------
# derive_platform.tcl     M1 to M7 platform from the installed ASAP7 kit
# ------------------------------------------------------------------------------

# Usage: tclsh setup/derive_platform.tcl [output folder]

# Layers above M7, and every via and via rule that touches them
set removed_layers {V7 M8 V8 M9 V9 Pad}
set macros         {fakeram7_64x256 fakeregfile_32x46 fakeram7_256x32}

set flow_home  [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir    [file join $flow_home platforms asap7]
set repository [file dirname [file dirname [file normalize [info script]]]]
if {$argc > 0} {
    set output_dir [file normalize [lindex $argv 0]]
} else {
    set output_dir [file join $repository build platform asap7_m7]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Replaces exactly one match, so that a changed kit stops the derivation
proc replace_once {text pattern replacement what} {
    if {[regsub -all -line -- $pattern $text $replacement result] != 1} {
        error "derive_platform: expected one $what in the kit"
    }
    return $result
}

# ------------------------------------------------------------------------------
# Copy of the kit's platform
# ------------------------------------------------------------------------------
if {![file isdirectory $kit_dir]} {
    puts stderr "derive_platform: no ASAP7 platform in $kit_dir"
    exit 1
}
file delete -force $output_dir
file mkdir [file dirname $output_dir]
file copy $kit_dir $output_dir

# ------------------------------------------------------------------------------
# Technology LEF
# ------------------------------------------------------------------------------
# Blocks start at a LAYER, VIA or VIARULE line without a semicolon in column one
# and end at END with the same name.
set kit_lef     [file join $output_dir lef asap7_tech_1x_201209.lef]
set derived_lef [file join $output_dir lef asap7_tech_1x_m7.lef]

set kept       {}
set block      {}
set block_name ""
set drop       0
set after_drop 0
foreach line [split [read_text $kit_lef] \n] {
    if {$block_name eq ""} {
        if {[regexp {^(LAYER|VIA|VIARULE)\s+(\S+)[^;]*$} $line -> kind name]} {
            set block_name $name
            set block [list $line]
            set drop [expr {$kind eq "LAYER" && $name in $removed_layers}]
            set after_drop 0
            continue
        }
        if {$after_drop && [string trim $line] eq ""} continue
        set after_drop 0
        lappend kept $line
        continue
    }
    lappend block $line
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed_layers} {
        set drop 1
    }
    if {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $block_name} {
        if {$drop} {
            puts "derive_platform: removed [lindex $block 0]"
            set after_drop 1
        } else {
            lappend kept {*}$block
        }
        set block_name ""
    }
}
if {$block_name ne ""} {
    error "derive_platform: block $block_name in $kit_lef has no END"
}
write_text $derived_lef [join $kept \n]
file delete $kit_lef

# ------------------------------------------------------------------------------
# Layer RC and routing set-up
# ------------------------------------------------------------------------------
set layer_words [join $removed_layers |]

set rc_file [file join $output_dir setRC.tcl]
set lines {}
foreach line [split [read_text $rc_file] \n] {
    if {[regexp "^\\s*set_layer_rc\\s+-(layer|via)\\s+($layer_words)\\s" $line]} continue
    lappend lines $line
}
write_text $rc_file [join $lines \n]

set tracks_file [file join $output_dir openRoad make_tracks.tcl]
set lines {}
foreach line [split [read_text $tracks_file] \n] {
    if {[regexp "^\\s*make_tracks\\s+($layer_words)\\s" $line]} continue
    lappend lines $line
}
write_text $tracks_file [join $lines \n]

# ------------------------------------------------------------------------------
# Platform configuration
# ------------------------------------------------------------------------------
set config_file [file join $output_dir config.mk]
set config [read_text $config_file]
set config [replace_once $config \
    {^export TECH_LEF(\s+)= \$\(PLATFORM_DIR\)/lef/asap7_tech_1x_201209\.lef$} \
    {export TECH_LEF\1= $(PLATFORM_DIR)/lef/asap7_tech_1x_m7.lef} "TECH_LEF"]
set config [replace_once $config \
    {^export MAX_ROUTING_LAYER(\s+)\?= M7$} \
    {export MAX_ROUTING_LAYER\1= M7} "MAX_ROUTING_LAYER"]
write_text $config_file "# ASAP7 with the metal stack cut to M7, from $kit_dir\n$config"

# ------------------------------------------------------------------------------
# KLayout technology and layer properties
# ------------------------------------------------------------------------------
set klayout_dir [file join $output_dir KLayout]
set tech_file   [file join $klayout_dir asap7.lyt]
set tech [read_text $tech_file]
set tech [replace_once $tech {<base-path>[^<]*</base-path>} \
    "<base-path>$klayout_dir/</base-path>" "base-path"]
set tech [replace_once $tech {<lef-files>[^<]*</lef-files>} \
    "<lef-files>$derived_lef</lef-files>" "lef-files"]
regsub -all "'($layer_words)(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';" $tech {} tech
set lines {}
foreach line [split $tech \n] {
    if {[regexp "<connection>\[^<\]*\\m($layer_words)\\M" $line]} continue
    if {[regexp "<symbols>($layer_words)=" $line]} continue
    lappend lines $line
}
write_text $tech_file [join $lines \n]

# GDS layers of V7, M8, V8, M9 and V9
set properties_file [file join $klayout_dir asap7.lyp]
set lines {}
set entry {}
foreach line [split [read_text $properties_file] \n] {
    if {$line eq " <properties>"} {
        set entry [list $line]
        continue
    }
    if {[llength $entry] == 0} {
        lappend lines $line
        continue
    }
    lappend entry $line
    if {$line eq " </properties>"} {
        if {![regexp {<source>(75|80|85|90|95)/} [join $entry \n]]} {
            lappend lines {*}$entry
        }
        set entry {}
    }
}
write_text $properties_file [join $lines \n]

# ------------------------------------------------------------------------------
# Macro Liberty without internal power
# ------------------------------------------------------------------------------
# Sign-off adds the specification's power of each macro to what its Liberty
# states, so the copies state none. Leakage is set to zero for the same reason.
# Timing groups are left as they are.
set macro_dir [file join $output_dir macros]
file mkdir $macro_dir
foreach macro $macros {
    set liberty [read_text [file join $kit_dir lib NLDM $macro.lib]]
    set timing_groups [regexp -all {\mtiming\s*\(} $liberty]

    set kept_text ""
    set position 0
    while {[regexp -indices -start $position {\n[ \t]*internal_power\s*\(\s*\)\s*\{} $liberty group]} {
        set depth 0
        for {set index [lindex $group 1]} {$index < [string length $liberty]} {incr index} {
            set character [string index $liberty $index]
            if {$character eq "\{"} { incr depth }
            if {$character eq "\}"} {
                incr depth -1
                if {$depth == 0} break
            }
        }
        append kept_text [string range $liberty $position [lindex $group 0]-1]
        set position [expr {$index + 1}]
    }
    append kept_text [string range $liberty $position end]
    regsub -all {(cell_leakage_power\s*:\s*)[0-9.eE+-]+} $kept_text {\10.0} kept_text

    if {[regexp {internal_power} $kept_text]
        || [regexp -all {\mtiming\s*\(} $kept_text] != $timing_groups} {
        error "derive_platform: $macro Liberty did not strip cleanly"
    }
    write_text [file join $macro_dir $macro.lib] $kept_text
    puts "derive_platform: $macro.lib, $timing_groups timing groups kept"
}

# ------------------------------------------------------------------------------
# Nothing above M7 left in the set-up
# ------------------------------------------------------------------------------
set setup_files [list $config_file $rc_file $tracks_file \
    [file join $output_dir fastroute.tcl] \
    {*}[glob [file join $output_dir openRoad pdn *]]]
set found 0
foreach path $setup_files {
    set number 0
    foreach line [split [read_text $path] \n] {
        incr number
        if {[regexp "^\\s*#" $line]} continue
        if {[regexp "\\m($layer_words)\\M" $line -> layer]} {
            puts stderr "derive_platform: $path:$number still names $layer"
            incr found
        }
    }
}
if {$found} { exit 1 }
puts "derive_platform: M1 to M7 platform in $output_dir"
