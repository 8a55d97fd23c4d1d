# ---------------------------------------------------------------------------
# budgets.tcl : partition port budgets in each placed instance
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Budgets from the partition's own SDC
# ---------------------------------------------------------------------------
# The SDC is run in a bare interpreter that records its clock, margins,
# case analysis and port delays, so the budgets checked are exactly those
# that the partition was closed to.
set part_sdc $::env(FLAT_PART_SDC)
require_file $part_sdc
stop_if_failed

set recorder [interp create -safe]
$recorder eval {
    set period 0.0
    set setup_margin 0.0
    set hold_margin 0.0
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
    foreach command {source set_propagated_clock set_timing_derate set_driving_cell set_load set_max_transition} {
        proc $command {args} {}
    }
}
$recorder eval [list set ::clock_tree_built 1]
set channel [open $part_sdc r]
$recorder eval [read $channel]
close $channel
set period       [$recorder eval {set period}]
set setup_margin [$recorder eval {set setup_margin}]
set hold_margin  [$recorder eval {set hold_margin}]
set constants    [$recorder eval {set constants}]
set delays       [$recorder eval {set delays}]
interp delete $recorder
puts "budgets: period $period ns, margins $setup_margin and $hold_margin ns, [llength $delays] port delays"

# The budget of a port on one side: the last delay whose pattern matches
proc budget_of {port direction side} {
    set found ""
    foreach entry $::delays {
        lassign $entry entry_direction entry_side value patterns
        if {$entry_direction ne $direction || $entry_side ne $side} continue
        foreach pattern $patterns {
            if {[string match $pattern $port]} {
                set found $value
            }
        }
    }
    return $found
}

proc is_constant {port} {
    foreach pattern $::constants {
        if {[string match $pattern $port]} {
            return 1
        }
    }
    return 0
}

# ---------------------------------------------------------------------------
# Times at the boundary
# ---------------------------------------------------------------------------
# The boundary is taken at the partition's own cell on each port: the
# input's loads inside it, and the output's driver inside it. The
# partition's short wire to its pin so counts against the top.
proc arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${side}_$edge]
        if {$value ne "" && abs($value) < 1e6} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {$side eq "max" ? max(0, [tcl::mathfunc::max {*}$times]) + 0 * 0 : [tcl::mathfunc::min {*}$times]}]
}

# Required time at the driver for the paths into the top's loads alone
proc required_from_loads {driver loads side} {
    set required {}
    foreach edge {rise fall} {
        set at_driver [get_property $driver arrival_${side}_$edge]
        if {$at_driver eq "" || abs($at_driver) >= 1e6} continue
        foreach load $loads {
            set slack [get_property $load slack_${side}_$edge]
            if {$slack eq "" || abs($slack) >= 1e6} continue
            lappend required [expr {$side eq "max" ? $at_driver + $slack : $at_driver - $slack}]
        }
    }
    if {![llength $required]} {
        return ""
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$required] : [tcl::mathfunc::max {*}$required]}]
}

# Mean clock arrival at the instance's registers, midway between early and
# late, as the partition's SDC counts it
proc mean_arrival {instance} {
    set total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {![string match $instance/* $name]} continue
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [expr {$total / $count}]
}

# ---------------------------------------------------------------------------
# Check each instance
# ---------------------------------------------------------------------------
# Inputs: the top's latest arrival after the mean may use up the budget,
# and its earliest may not come before the mean. Outputs: the top's path
# from the pin to its register may use up the budget, counted back from
# the next edge less the setup margin, and its hold need may not pass the
# mean plus the hold margin.
set table [open $reports/budgets_$mode.txt w]
puts $table [format "%-8s %-22s %-4s %-4s %8s %8s %8s %s" instance port dir side budget used spare status]
set violations 0
set untimed 0
set checked 0

foreach corner $timing_corners {
    foreach instance $partition_names {
        set mean [mean_arrival $instance]
        if {$mean eq ""} {
            fail "$instance: no clocked registers found"
            continue
        }
        puts "budgets: $instance at $corner, mean clock arrival [format %.3f $mean] ns"
        foreach hier_pin [get_pins $instance/*] {
            set port [get_name [get_property $hier_pin lib_pin_name]]
            set port [lindex [split [get_full_name $hier_pin] /] end]
            set direction [get_property $hier_pin direction]
            if {$port eq "clk" || [is_constant $port]} continue
            set inside {}
            set outside {}
            foreach pin [get_pins -of_objects [get_nets -of_objects $hier_pin]] {
                if {[string match $instance/* [get_full_name $pin]]} {
                    lappend inside $pin
                }
            }
            foreach side {max min} {
                if {$corner eq [lindex $timing_corners 0] && $side eq "min"} continue
                if {$corner ne [lindex $timing_corners 0] && $side eq "max"} continue
                set budget [budget_of $port $direction $side]
                if {$budget eq ""} {
                    fail "$instance/$port: no $side budget in $part_sdc"
                    continue
                }
                if {$direction eq "input"} {
                    set times [lmap pin $inside {
                        set time [arrival $pin $side]
                        if {$time eq ""} continue
                        set time
                    }]
                    if {![llength $times]} {
                        set used ""
                    } elseif {$side eq "max"} {
                        set used [expr {[tcl::mathfunc::max {*}$times] - $mean}]
                    } else {
                        set used [expr {[tcl::mathfunc::min {*}$times] - $mean}]
                    }
                } else {
                    set driver [lindex [lmap pin $inside {
                        if {[get_property $pin direction] ne "output"} continue
                        set pin
                    }] 0]
                    set loads {}
                    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $instance/$port]] -hierarchical] {}
                    set top_net [get_nets -of_objects $hier_pin -top_net]
                    set required ""
                    if {$driver ne ""} {
                        set loads [lmap pin [get_pins -of_objects $top_net] {
                            if {[string match $instance/* [get_full_name $pin]] || [get_property $pin direction] ne "input"} continue
                            set pin
                        }]
                        set required [required_from_loads $driver $loads $side]
                    }
                    if {$required eq ""} {
                        set used ""
                    } elseif {$side eq "max"} {
                        set used [expr {$period + $mean - $setup_margin - $required}]
                    } else {
                        set used [expr {$mean + $hold_margin - $required}]
                    }
                }
                if {$used eq ""} {
                    incr untimed
                    set status untimed
                    fail "$instance/$port: no timed path at $corner ($side)"
                    puts $table [format "%-8s %-22s %-4s %-4s %8.3f %8s %8s %s" $instance $port \
                        [string range $direction 0 2] $side $budget - - $status]
                    continue
                }
                # A max budget holds while the top uses no more than it; a
                # min budget of 0 holds while the top's earliest stays at
                # or after the mean (inputs) or needs no data before it
                # (outputs).
                if {$side eq "max"} {
                    set spare [expr {$budget - $used}]
                } else {
                    set spare [expr {$direction eq "input" ? $used - $budget : $budget - $used}]
                }
                incr checked
                set status ok
                if {$spare < 0} {
                    set status VIOLATED
                    incr violations
                    fail "$instance/$port: $side budget $budget ns, top uses [format %.3f $used] ns at $corner"
                }
                puts $table [format "%-8s %-22s %-4s %-4s %8.3f %8.3f %8.3f %s" $instance $port \
                    [string range $direction 0 2] $side $budget $used $spare $status]
            }
        }
    }
}
close $table

puts "budgets: $checked port checks, $violations violated, $untimed untimed ($reports/budgets_$mode.txt)"
if {[llength $failures]} {
    puts "budgets: FAIL, [llength $failures] failures"
    exit 1
}
puts "budgets: PASS"
exit 0
