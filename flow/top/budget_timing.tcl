# ---------------------------------------------------------------------------
# budget_timing.tcl : partition ports timed at their port budgets
# ---------------------------------------------------------------------------
# The partitions' views give their actual times at their ports, often well
# inside their budgets, so the top's paths into and out of them can meet
# timing while using more than the budgets leave the top. The chains from
# u_part3's east edge across the die to the west scan_out pins, and the
# reset from the west end to u_part3, did so. For setup repair, each
# partition port is therefore also timed at its budget, counted from the
# partition's clock pin and the insertion delay of its own tree: an output
# starts at the early insertion plus the period less the setup margin and
# its budget, and an input must arrive by the late insertion plus its
# budget. Against the flat budget check this is about 0.25 ns pessimistic,
# the spread between early and late clock arrival at the partition.

source [file join [file dirname [info script]] part_budgets.tcl]
read_part_budgets $::env(FLOW_PART_SDC)

# Insertion delay of the partition's tree from its slow view, at the
# smallest clock slew: min_clock_tree_path or max_clock_tree_path
proc view_insertion {lib_path timing_type} {
    set channel [open $lib_path r]
    set text [read $channel]
    close $channel
    set start [string first $timing_type $text]
    if {$start < 0 || ![regexp -start $start {values\("\s*([0-9.eE+-]+)} $text -> insertion]} {
        error "budget_timing: no $timing_type in $lib_path"
    }
    return $insertion
}

set part_lib [lsearch -inline -glob $::env(FLOW_MACRO_LIBS) *${partition_master}_slow.lib]
set part_early_insertion [view_insertion $part_lib min_clock_tree_path]
set part_late_insertion  [view_insertion $part_lib max_clock_tree_path]
puts "budget_timing: partition insertion delay $part_early_insertion to $part_late_insertion ns"

# The hold budgets count from the view's mean insertion with the late
# derate, as the capturing register sees it in flat timing, where the
# partition's own tree no longer earns the pessimism credit that it had in
# the partition's closure. One delay serves every loaded corner, so repair
# is done with the fast view's insertion and the slow one only checked.
proc hold_insertion {corner} {
    set libs [expr {$corner eq "fast" ? $::env(FLOW_FAST_MACRO_LIBS) : $::env(FLOW_MACRO_LIBS)}]
    set lib [lsearch -inline -glob $libs *${::partition_master}_$corner.lib]
    expr {([view_insertion $lib min_clock_tree_path] + [view_insertion $lib max_clock_tree_path]) / 2 \
        * $::budget_late_derate}
}
set part_hold_insertion [dict create fast [hold_insertion fast] slow [hold_insertion slow]]
puts [format "budget_timing: partition hold insertion %.3f ns fast, %.3f ns slow (views, derated)" \
    [dict get $part_hold_insertion fast] [dict get $part_hold_insertion slow]]

set budget_outputs {}
set budget_inputs  {}
set budget_hold_inputs {}
foreach instance $partition_names {
    set clock_pin [get_pins $instance/$partition_clock_pin]
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        set direction [get_property $pin direction]
        if {$port eq $partition_clock_pin || [is_constant $port]} continue
        set budget [budget_of $port $direction max]
        if {$budget eq ""} {
            error "budget_timing: no $direction budget for $port"
        }
        if {$direction eq "output"} {
            set delay [expr {$part_early_insertion + $budget_period - $budget_setup_margin - $budget}]
            lappend budget_outputs [list $pin $clock_pin $delay]
        } else {
            set delay [expr {$budget_period - $budget_setup_margin - $budget - $part_late_insertion}]
            lappend budget_inputs [list $pin $clock_pin $delay]
            set hold_budget [budget_of $port input min]
            if {$hold_budget eq ""} {
                error "budget_timing: no input min budget for $port"
            }
            lappend budget_hold_inputs [list $pin $clock_pin $hold_budget]
        }
    }
}

proc time_budgets {} {
    foreach entry $::budget_outputs {
        lassign $entry pin clock_pin delay
        set_input_delay -clock clk -reference_pin $clock_pin -max $delay $pin
    }
    foreach entry $::budget_inputs {
        lassign $entry pin clock_pin delay
        set_output_delay -clock clk -reference_pin $clock_pin -max $delay $pin
    }
}

# An input may change no earlier than the partition's registers take
# their clock plus its min budget. The partition was closed for hold on
# that promise.
proc time_hold_budgets {{corner fast}} {
    set insertion [dict get $::part_hold_insertion $corner]
    foreach entry $::budget_hold_inputs {
        lassign $entry pin clock_pin budget
        set_output_delay -clock clk -reference_pin $clock_pin -min [expr {-($insertion + $budget)}] $pin
    }
}

proc untime_hold_budgets {} {
    foreach entry $::budget_hold_inputs {
        unset_output_delay -clock clk -min [lindex $entry 0]
    }
}

proc untime_budgets {} {
    foreach entry $::budget_outputs {
        unset_input_delay -clock clk -max [lindex $entry 0]
    }
    foreach entry $::budget_inputs {
        unset_output_delay -clock clk -max [lindex $entry 0]
    }
}
