# ------------------------------------------------------------------------------
# views.tcl          Hand-off views of the routed block, one corner
# ------------------------------------------------------------------------------

# Each corner gets a session of its own. With several corners loaded, the fast
# model took the slow clock-to-output and hid hold at the level above.
set corner  $::env(VIEW_CORNER)
set mode    $::env(VIEW_MODE)
set out_dir $::env(VIEW_DIR)
set design  $::env(DESIGN_NAME)

set libraries [dict create \
    slow    $::env(WC_NLDM_LIB_FILES) \
    typical $::env(TC_NLDM_LIB_FILES) \
    fast    $::env(BC_NLDM_LIB_FILES)]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(VIEW_ODB)

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The driving cells of the inputs are dropped. A timing model counts the clock
# port's driver into every arc, so the level above would read hold from this
# block about 25 ps better than flat timing does.
set sdc_files [dict create func $::env(FUNC_SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set channel [open [dict get $sdc_files $mode]]
set text [read $channel]
close $channel
set undriven [file join $out_dir ${mode}_undriven.sdc]
set target [open $undriven w]
foreach line [split $text \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
        puts $target $line
    }
}
close $target

set ::clock_tree_built 1
read_sdc $undriven
file delete $undriven

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The mode's constraints as this session resolved them come from the slow
# corner, as do the abstract and the netlist. The shift mode gives its
# constraints alone.
if {$corner eq "slow"} {
    write_sdc -no_timestamp [file join $out_dir ${design}_${mode}.sdc]
}
if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $out_dir ${design}_${corner}.spef]
    write_spef $spef
    read_spef $spef

    write_timing_model -library_name ${design}_${corner} \
        [file join $out_dir ${design}_${corner}.lib]
}

if {$corner eq "slow" && $mode eq "func"} {
    write_abstract_lef [file join $out_dir $design.lef]
    write_verilog -remove_cells [find_physical_only_masters] [file join $out_dir $design.v]
}
