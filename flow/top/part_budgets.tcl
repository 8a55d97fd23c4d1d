# ---------------------------------------------------------------------------
# part_budgets.tcl : port budgets read from the partition's SDC
# ---------------------------------------------------------------------------
# Sourced by budgets.tcl and eco_repair.tcl. The SDC is run in a bare
# interpreter that records its clock, margins, case analysis and port
# delays, so the budgets used are exactly those that the partition was
# closed to.

proc read_part_budgets {part_sdc} {
    set recorder [interp create -safe]
    $recorder eval {
        set period 0.0
        set setup_margin 0.0
        set hold_margin 0.0
        set late_derate 1.0
        set constants {}
        set delays {}
        proc get_ports {patterns} { return [list ports $patterns] }
        proc get_clocks {args} { return clk }
        proc all_inputs {args} { return [list ports *] }
        proc all_outputs {args} { return [list ports *] }
        proc all_clocks {args} { return clk }
        proc at_mean_arrival {clock} { return [list -clock $clock] }
        proc create_clock {args} {
            set ::period [lindex $args [expr {[lsearch $args -period] + 1}]]
        }
        proc set_clock_uncertainty {side value args} {
            if {$side eq "-setup"} { set ::setup_margin $value } else { set ::hold_margin $value }
        }
        proc set_case_analysis {value ports} {
            lappend ::constants {*}[lindex $ports 1]
        }
        proc record_delay {direction arguments} {
            set side [expr {"-max" in $arguments ? "max" : "min"}]
            set at [lsearch $arguments -$side]
            lappend ::delays [list $direction $side [lindex $arguments $at+1] [lindex [lindex $arguments end] 1]]
        }
        proc set_input_delay {args} { record_delay input $args }
        proc set_output_delay {args} { record_delay output $args }
        proc set_timing_derate {args} {
            if {"-late" in $args && "-cell_delay" in $args} {
                set ::late_derate [lindex $args end]
            }
        }
        foreach command {source set_propagated_clock set_driving_cell set_load set_max_transition} {
            proc $command {args} {}
        }
    }
    $recorder eval [list set ::clock_tree_built 1]
    set channel [open $part_sdc r]
    $recorder eval [read $channel]
    close $channel
    foreach name {period setup_margin hold_margin late_derate constants delays} {
        set ::budget_$name [$recorder eval [list set $name]]
    }
    interp delete $recorder
}

# An SDC name pattern as a Tcl one: brackets are bus indices, not sets
proc sdc_pattern {pattern} {
    string map {[ \\[ ] \\]} $pattern
}

# The budget of a port on one side: the last delay whose pattern matches
proc budget_of {port direction side} {
    set found ""
    foreach entry $::budget_delays {
        lassign $entry entry_direction entry_side value patterns
        if {$entry_direction ne $direction || $entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match [sdc_pattern $pattern] $port]} {
                set found $value
            }
        }
    }
    return $found
}

proc is_constant {port} {
    foreach pattern $::budget_constants {
        if {[string match [sdc_pattern $pattern] $port]} {
            return 1
        }
    }
    return 0
}
