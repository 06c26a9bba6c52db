# ------------------------------------------------------------------------------
# picture.tcl        Layout picture of a saved stage
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# At this size the cells are drawn as a placement density map, which keeps the
# file small. The grid and the keep-outs are left out. A routed stage shows
# the macros and its wires on the layers named.
set options [list \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Blockages/Placement false}]
if {![info exists ::env(PICTURE_LAYERS)]} {
    lappend options -display_option [list "Heat Maps/Placement Density" true]
} else {
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} continue
        set shown [expr {[$layer getName] in $::env(PICTURE_LAYERS)}]
        lappend options -display_option [list "Layers/[$layer getName]" $shown]
    }
}
save_image -width 700 {*}$options $::env(PICTURE_PNG)
