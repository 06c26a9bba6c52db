# ------------------------------------------------------------------------------
# pre_cts.tcl        Clock wire estimate and macro clock pins
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um. The trunks are routed on M4 to
# M7, and M5 has 19, so the stock estimate builds a deeper tree than needed.
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the net here and hung
# on the register tree in POST_CTS_TCL, which runs in the same session.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {![sta::is_clock $pin]} continue
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Macro clock pins: [llength $::macro_clock_pins] taken off the tree"
