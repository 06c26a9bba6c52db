# ------------------------------------------------------------------------------
# views.tcl          One hand-off view of the routed block
# ------------------------------------------------------------------------------

set kind   $::env(VIEW_KIND)
set output $::env(VIEW_FILE)
set design $::env(DESIGN_NAME)

source $::env(SCRIPTS_DIR)/util.tcl

# ------------------------------------------------------------------------------
# Libraries of one corner
# ------------------------------------------------------------------------------
# Each corner gets a session of its own. With several corners loaded, the fast
# model took the slow clock-to-output and hid hold at the level above.
if {$kind in {lib sdc}} {
    set corner $::env(VIEW_CORNER)
    set corner_libraries [dict create \
        slow    $::env(WC_NLDM_LIB_FILES) \
        typical $::env(TC_NLDM_LIB_FILES) \
        fast    $::env(BC_NLDM_LIB_FILES)]
    source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
    foreach library [concat [dict get $corner_libraries $corner] $::env(ADDITIONAL_LIBS)] {
        read_liberty $library
    }
}

# The parasitics are extracted by OpenROAD, which reads the layout as DEF
if {$kind eq "spef"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(VIEW_DEF)
} else {
    read_db $::env(VIEW_ODB)
}

# ------------------------------------------------------------------------------
# Abstract and netlist
# ------------------------------------------------------------------------------
# Every layer in use is blocked over the whole die, so the level above routes
# over the block on M8 and M9 only and meets the pins at the edges.
if {$kind eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $output
}

if {$kind eq "netlist"} {
    write_verilog -remove_cells [find_physical_only_masters] $output
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Extracted as sign-off extracts them, with the platform's via resistances
# (kohm in setRC.tcl) on the cut layers. The router's own extraction read 15%
# more capacitance on the same layout. The platform has one set of rules, so
# every corner gets the same parasitics.
if {$kind eq "spef"} {
    set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $channel] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $channel

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $output
}

if {$kind in {lib sdc}} {
    read_spef $::env(VIEW_SPEF)
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The timing model is written without the inputs' driving cells. A model counts
# the clock port's driver into every arc, so the level above would read hold
# from this block about 25 ps better than flat timing does.
if {$kind in {lib sdc}} {
    set channel [open $::env(VIEW_SDC)]
    set constraints [read $channel]
    close $channel

    if {$kind eq "lib"} {
        set kept {}
        foreach line [split $constraints \n] {
            if {![string match "set_driving_cell *" [string trim $line]]} {
                lappend kept $line
            }
        }
        set constraints [join $kept \n]
    }

    set local_sdc [file rootname $output].in.sdc
    set channel [open $local_sdc w]
    puts $channel $constraints
    close $channel

    set ::clock_tree_built 1
    read_sdc $local_sdc
    file delete $local_sdc
}

if {$kind eq "sdc"} {
    write_sdc -no_timestamp $output
}

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------
# The model's arcs are nominal. The note on derates and on the macros' typical
# views goes into the library's comment attribute and a comment above it.
if {$kind eq "lib"} {
    write_timing_model -library_name ${design}_${corner} $output

    set summary "arcs from clk_l2 and pclk with clock tree delay, without OCV\
        derate or clock uncertainty; SRAM macros have a typical view only"
    set note [join [list \
        "/*" \
        " * $design, functional mode (scan_en and scan_mode held at 0), $corner corner," \
        " * written from the routed block with the parasitics of the same corner." \
        " * Setup, hold and output arcs count from the clock pins clk_l2 and pclk and" \
        " * hold the clock tree's insertion delay. They carry neither the block's 5%" \
        " * on-chip variation derate nor its clock uncertainty, which the level above" \
        " * must apply to this cell. The inputs were undriven." \
        " * The SRAM macros (fakeram7_64x256, fakeregfile_32x46, fakeram7_256x32)" \
        " * have a typical timing view only, which the block used at every corner." \
        " * No arc of this model passes through a macro." \
        " */"] \n]

    set channel [open $output]
    set model [read $channel]
    close $channel
    regsub {comment : "";} $model "comment : \"$summary\";" model
    set start [string first "library (" $model]
    set channel [open $output w]
    puts -nonewline $channel [string range $model 0 [expr {$start - 1}]]
    puts $channel $note
    puts -nonewline $channel [string range $model $start end]
    close $channel
}
