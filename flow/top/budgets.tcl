# ---------------------------------------------------------------------------
# budgets.tcl : partition port budgets in each placed instance
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Budgets from the partition's own SDC
# ---------------------------------------------------------------------------
set part_sdc $::env(FLAT_PART_SDC)
require_file $part_sdc
stop_if_failed

source [file join [file dirname [info script]] part_budgets.tcl]
read_part_budgets $part_sdc
set period       $budget_period
set setup_margin $budget_setup_margin
set hold_margin  $budget_hold_margin
puts "budgets: period $period ns, margins $setup_margin and $hold_margin ns, [llength $budget_delays] port delays"

# ---------------------------------------------------------------------------
# Times at the boundary
# ---------------------------------------------------------------------------
# The boundary is taken at the partition's own cell on each port: the
# input's loads inside it, and the output's driver inside it. The
# partition's short wire to its pin so counts against the top. The run has
# one corner loaded, so pin properties are that corner's.
proc pin_time {pin property} {
    set value [get_property $pin $property]
    if {$value eq "" || abs($value) >= 1e6} {
        return ""
    }
    return $value
}

# Latest (max) or earliest (min) arrival over both edges
proc arrival {pin side} {
    set times {}
    foreach edge {rise fall} {
        set value [pin_time $pin arrival_${side}_$edge]
        if {$value ne ""} {
            lappend times $value
        }
    }
    if {![llength $times]} {
        return ""
    }
    return [tcl::mathfunc::$side {*}$times]
}

# Leaf pins on a net, with the loads inside any other partition it reaches
proc leaf_pins {net} {
    set pins {}
    foreach pin [get_pins -of_objects $net] {
        if {[$pin is_leaf]} {
            lappend pins $pin
        } elseif {[get_property $pin direction] eq "input"} {
            lappend pins {*}[leaf_pins [get_nets [get_full_name $pin]]]
        }
    }
    return $pins
}

# Required time at the driver, for the paths into the top's loads alone:
# the driver's arrival plus the slack of each load on the same edge
proc required_from_loads {driver loads side} {
    set required {}
    foreach edge {rise fall} {
        set at_driver [pin_time $driver arrival_${side}_$edge]
        if {$at_driver eq ""} continue
        foreach load $loads {
            set slack [pin_time $load slack_${side}_$edge]
            if {$slack eq ""} continue
            lappend required [expr {$side eq "max" ? $at_driver + $slack : $at_driver - $slack}]
        }
    }
    if {![llength $required]} {
        return ""
    }
    return [expr {$side eq "max" ? [tcl::mathfunc::min {*}$required] : [tcl::mathfunc::max {*}$required]}]
}

# Mean clock arrival at the instance's registers, early and late. The
# partition's SDC counts its budgets from a register at the mean, whose
# late arrival launches and whose early arrival captures for setup, and
# the other way round for hold, so each side is held to the matching mean.
proc mean_arrival {instance} {
    set early_total 0.0
    set late_total 0.0
    set count 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        if {![string match $instance/* [get_full_name $pin]]} continue
        set early [pin_time $pin arrival_min_rise]
        set late  [pin_time $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set early_total [expr {$early_total + $early}]
        set late_total  [expr {$late_total + $late}]
        incr count
    }
    if {!$count} {
        return ""
    }
    return [list [expr {$early_total / $count}] [expr {$late_total / $count}]]
}

# What the top uses of a port's budget on one side, "unused" for an input
# that nothing inside reads, or "" if untimed. Inputs: the latest arrival
# after the late mean (max), the earliest after the early mean (min).
# Outputs: the time from the pin to the top's register, counted back from
# the next edge at the early mean less the setup margin (max), and how far
# the top's hold need stands before the late mean plus the hold margin
# (min), which is the outside's own minimum delay.
proc top_use {instance port direction side means} {
    lassign $means early late
    set inside_net [get_nets -quiet $instance/$port]
    if {![llength $inside_net]} {
        return ""
    }
    set inside [get_pins -of_objects $inside_net]
    if {$direction eq "input"} {
        set times {}
        set loads 0
        foreach pin $inside {
            if {[get_property $pin direction] ne "input"} continue
            incr loads
            set time [arrival $pin $side]
            if {$time ne ""} {
                lappend times $time
            }
        }
        if {!$loads} {
            return unused
        }
        if {![llength $times]} {
            return ""
        }
        set mean [expr {$side eq "max" ? $late : $early}]
        return [expr {[tcl::mathfunc::$side {*}$times] - $mean}]
    }
    set driver ""
    foreach pin $inside {
        if {[get_property $pin direction] eq "output"} {
            set driver $pin
        }
    }
    if {$driver eq ""} {
        return ""
    }
    set loads {}
    foreach pin [leaf_pins [get_nets -of_objects [get_pins $instance/$port]]] {
        if {![string match $instance/* [get_full_name $pin]] && [get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    set required [required_from_loads $driver $loads $side]
    if {$required eq ""} {
        return ""
    }
    if {$side eq "max"} {
        return [expr {$::period + $early - $::setup_margin - $required}]
    }
    return [expr {$late + $::hold_margin - $required}]
}

# ---------------------------------------------------------------------------
# Clock offset of the top's port registers
# ---------------------------------------------------------------------------
# The top's registers that launch into a partition's inputs or capture its
# outputs, and the midpoint of their early and late clock arrival, less
# the midpoint of the partition's own means. A positive offset is a top
# register clocked after the partition.
proc port_registers {instance} {
    set inside_inputs {}
    set inside_drivers {}
    foreach hier_pin [get_pins $instance/*] {
        set port [string range [get_full_name $hier_pin] [string length $instance/] end]
        if {$port eq "clk"} continue
        set inside_net [get_nets -quiet $instance/$port]
        if {![llength $inside_net]} continue
        foreach pin [get_pins -of_objects $inside_net] {
            if {![$pin is_leaf]} continue
            if {[get_property $pin direction] eq "input"} {
                lappend inside_inputs $pin
            } else {
                lappend inside_drivers $pin
            }
        }
    }
    set clock_pins {}
    if {[llength $inside_inputs]} {
        foreach pin [get_fanin -to $inside_inputs -startpoints_only -flat] {
            if {[string match $instance/* [get_full_name $pin]]} continue
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            lappend clock_pins [get_full_name $pin]
        }
    }
    if {[llength $inside_drivers]} {
        foreach pin [get_fanout -from $inside_drivers -endpoints_only -flat] {
            if {[string match $instance/* [get_full_name $pin]]} continue
            if {[llength [get_ports -quiet [get_full_name $pin]]]} continue
            set clock [get_pins -quiet [get_full_name [get_property $pin instance]]/CLK]
            if {[llength $clock]} {
                lappend clock_pins [get_full_name $clock]
            }
        }
    }
    # Registers alone: neither clock gates nor another partition's flops,
    # which the chains reach from partition to partition
    set registers {}
    foreach name [lsort -unique $clock_pins] {
        set cell [get_cells [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {[string match *dlclkp* [get_property $cell ref_name]]} continue
        set inside_other 0
        foreach other $::partition_names {
            if {[string match $other/* $name]} {
                set inside_other 1
            }
        }
        if {!$inside_other} {
            lappend registers $name
        }
    }
    return $registers
}

proc report_offsets {instance corner means channel} {
    set centre [expr {([lindex $means 0] + [lindex $means 1]) / 2}]
    set offsets {}
    foreach name [port_registers $instance] {
        set pin [get_pins $name]
        set early [pin_time $pin arrival_min_rise]
        set late  [pin_time $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        set offset [expr {($early + $late) / 2 - $centre}]
        lappend offsets $offset
        puts $channel [format "%-8s %-6s %8.3f %s" $instance $corner $offset $name]
    }
    if {![llength $offsets]} {
        fail "$instance: no clocked port registers found at the top"
        return
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts [format "budgets: %s at %s, %d top port registers clocked %+.3f to %+.3f ns from its mean, %+.3f on average" \
        $instance $corner [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $mean]
}

# ---------------------------------------------------------------------------
# Check each instance
# ---------------------------------------------------------------------------
# A max budget holds while the top uses no more than it, and a min budget
# while the top's minimum delay is at least as long.
set table [open $reports/budgets_$mode.txt w]
set offsets_table [open $reports/port_registers_$mode.txt w]
puts $offsets_table [format "%-8s %-6s %8s %s" instance corner offset clock_pin]
puts $table [format "%-8s %-6s %-22s %-4s %-4s %8s %8s %8s %s" instance corner port dir side budget used spare status]
set violations 0
set untimed 0
set unused 0
set checked 0

foreach corner $timing_corners {
    foreach instance $partition_names {
        set means [mean_arrival $instance]
        if {$means eq ""} {
            fail "$instance: no clocked registers found"
            continue
        }
        puts [format "budgets: %s at %s, mean clock arrival %.3f ns early, %.3f ns late" $instance $corner {*}$means]
        report_offsets $instance $corner $means $offsets_table
        foreach hier_pin [get_pins $instance/*] {
            set port [string range [get_full_name $hier_pin] [string length $instance/] end]
            set direction [get_property $hier_pin direction]
            if {$port eq "clk" || [is_constant $port]} continue
            foreach side {max min} {
                set budget [budget_of $port $direction $side]
                if {$budget eq ""} {
                    fail "$instance/$port: no $side budget in $part_sdc"
                    continue
                }
                set used [top_use $instance $port $direction $side $means]
                if {$used eq "unused"} {
                    incr unused
                    puts $table [format "%-8s %-6s %-22s %-4s %-4s %8.3f %8s %8s %s" $instance $corner $port \
                        [string range $direction 0 2] $side $budget - - unused]
                    continue
                }
                if {$used eq ""} {
                    incr untimed
                    fail "$instance/$port: no timed path at $corner ($side)"
                    puts $table [format "%-8s %-6s %-22s %-4s %-4s %8.3f %8s %8s %s" $instance $corner $port \
                        [string range $direction 0 2] $side $budget - - untimed]
                    continue
                }
                if {$side eq "max"} {
                    set spare [expr {$budget - $used}]
                } else {
                    set spare [expr {$used - $budget}]
                }
                incr checked
                set status ok
                if {$spare < 0} {
                    set status VIOLATED
                    incr violations
                    fail "$instance/$port: $side budget $budget ns, top uses [format %.3f $used] ns at $corner"
                }
                puts $table [format "%-8s %-6s %-22s %-4s %-4s %8.3f %8.3f %8.3f %s" $instance $corner $port \
                    [string range $direction 0 2] $side $budget $used $spare $status]
            }
        }
    }
}
close $table
close $offsets_table

puts "budgets: $checked port checks, $violations violated, $untimed untimed, $unused inputs unread inside ($reports/budgets_$mode.txt)"
if {[llength $failures]} {
    puts "budgets: FAIL, [llength $failures] failures"
    exit 1
}
puts "budgets: PASS"
exit 0
