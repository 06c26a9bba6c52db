# ------------------------------------------------------------------------------
# repair_hold.tcl         hold repair of laypnr limited to missed ends
# ------------------------------------------------------------------------------

# Without -hold_missed_only, laypnr's hold repair keeps slack in hand at ends
# that already meet the margin. After global routing that padded about 700 ends
# to mend 6 misses.
#
# A call of hold repair alone keeps its own setup margin (HOLD_SETUP_MARGIN):
# on a trial layout, hold cells ahead of a shared port buffer took 56 ps from
# a port path's setup. A call that repairs both keeps SETUP_SLACK_MARGIN,
# since split in two it inserted 2,108 hold cells at global routing where
# one call inserted 905 on the same clock tree.
if {[info commands ::flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
        if {"-setup" in $args} {
            ::flow_repair_timing_helper {*}$args
            return
        }
        if {"-hold" ni $args} {
            ::flow_repair_timing_helper {*}$args -hold_missed_only
            return
        }
        set setup_margin $::env(SETUP_SLACK_MARGIN)
        if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
            set ::env(SETUP_SLACK_MARGIN) $::env(HOLD_SETUP_MARGIN)
        }
        ::flow_repair_timing_helper {*}$args -hold_missed_only
        set ::env(SETUP_SLACK_MARGIN) $setup_margin
    }
}
