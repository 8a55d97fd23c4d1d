# ---------------------------------------------------------------------------
# check_slack.tcl : worst slack of one corner in its own session
# ---------------------------------------------------------------------------

# The SDC picks its reference register from the clock arrival at every
# loaded corner, so with several corners loaded a port's budget can count
# from a register far from the mean at one of them (0.18 ns late at the
# top's fast corner). Each corner is therefore timed alone, as sign-off
# times it, with FLOW_SETTINGS set to one_corner.tcl.
set all_corners 1
set clock_tree_built $::env(FLOW_CLOCK_TREE_BUILT)
source $::env(FLOW_OPEN)
set corner [lindex $timing_corners 0]

proc figure {name value} {
    puts [format "check_flow %-24s %s" $name $value]
}

# With the level's extracted parasitics where the flow has made them, else
# with wires estimated from placement
if {[info exists ::env(FLOW_SPEF_DIR)] && [file isdirectory $::env(FLOW_SPEF_DIR)]} {
    read_spef -corner $corner [file join $::env(FLOW_SPEF_DIR) ${design_name}_$corner.spef]
} else {
    estimate_parasitics -placement
}
figure setup_slack_${corner}_ns [format %.3f [sta::worst_slack -max]]
figure hold_slack_${corner}_ns  [format %.3f [sta::worst_slack -min]]
