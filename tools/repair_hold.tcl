# ------------------------------------------------------------------------------
# repair_hold.tcl         hold repair of laypnr limited to missed ends
# ------------------------------------------------------------------------------

# Without -hold_missed_only, laypnr's hold repair keeps slack in hand at ends
# that already meet the margin. After global routing that padded about 700 ends
# to mend 6 misses.
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {"-setup" in $args} {
            ::flow_repair_timing_helper {*}$args
        } else {
            ::flow_repair_timing_helper {*}$args -hold_missed_only
        }
    }
}
