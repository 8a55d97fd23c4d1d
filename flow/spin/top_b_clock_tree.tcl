# ---------------------------------------------------------------------------
# top_b_clock_tree.tcl : designed clk trunk, trees below the taps, repair
# ---------------------------------------------------------------------------

set all_corners 1
source [file join [file dirname [info script]] .. top open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
source [file join [file dirname [info script]] .. top budget_timing.tcl]

# ---------------------------------------------------------------------------
# Trunk of clk
# ---------------------------------------------------------------------------
# Five stages from the port to each partition's clock pin: the root at the
# port, the riser at the top of the channel between partitions 1 and 2,
# one arm driver for each half beside the riser, a branch point halfway
# between the taps of each half, and one tap above each partition's clock
# pin. Each tap takes every clk sink of its column.
set part_pins {}
foreach name $partition_names {
    set iterm [[$block findInst $name] findITerm $scan_clk_port]
    lappend part_pins [lindex [$iterm getAvgXY] 1]
}
set part_top [[[$block findInst [lindex $partition_names 0]] getBBox] yMax]
set trunk_y  [expr {$part_top + [dbu $cts_trunk_lift]}]
set centre_x [expr {([lindex $part_pins 1] + [lindex $part_pins 2]) / 2}]
set west_x   [expr {([lindex $part_pins 0] + [lindex $part_pins 1]) / 2}]
set east_x   [expr {([lindex $part_pins 2] + [lindex $part_pins 3]) / 2}]
set arm_step [dbu $cts_arm_offset]

set clock_bterm [$block findBTerm $scan_clk_port]
lassign [$clock_bterm getFirstPinLocation] found port_x port_y
set clock_net [$clock_bterm getNet]

# Sinks by column, split at the midpoints between the taps
set columns [lrepeat [llength $part_pins] {}]
foreach iterm [$clock_net getITerms] {
    set x [lindex [$iterm getAvgXY] 1]
    set column 0
    while {$column < [llength $part_pins] - 1 && $x > ([lindex $part_pins $column] + [lindex $part_pins $column+1]) / 2} {
        incr column
    }
    lset columns $column [concat [lindex $columns $column] [list [sta::db_to_sta_pin $iterm]]]
}

set trunk_buffers {}
set trunk_nets {}
proc trunk_buffer {name x y args} {
    set inst [insert_buffer -buffer_cell $::cts_trunk_buffer -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name ${name}_net {*}$args]
    lappend ::trunk_buffers $inst
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ::trunk_nets [$iterm getNet]
            return [$iterm getNet]
        }
    }
}

# Root at the port, then the riser at the top of the channel
set root_net  [trunk_buffer clk_trunk_root  $port_x [expr {$port_y + [dbu 10]}] -net [$clock_net getName]]
set riser_net [trunk_buffer clk_trunk_riser $centre_x $trunk_y -net [$root_net getName]]

# Arms beside the riser, then the branch points
set half [expr {[llength $part_pins] / 2}]
set west_sinks [concat {*}[lrange $columns 0 $half-1]]
set east_sinks [concat {*}[lrange $columns $half end]]
trunk_buffer clk_trunk_arm_west [expr {$centre_x - $arm_step}] $trunk_y -load_pins $west_sinks
trunk_buffer clk_trunk_arm_east [expr {$centre_x + $arm_step}] $trunk_y -load_pins $east_sinks
trunk_buffer clk_trunk_west $west_x $trunk_y -load_pins $west_sinks
trunk_buffer clk_trunk_east $east_x $trunk_y -load_pins $east_sinks

# One tap per column, driving its partition's clock pin and every other
# clk sink of the column
set tap_nets {}
for {set column 0} {$column < [llength $part_pins]} {incr column} {
    lappend tap_nets [trunk_buffer clk_tap_$column [lindex $part_pins $column] $trunk_y \
        -load_pins [lindex $columns $column]]
    puts "clock_tree: tap $column takes [llength [lindex $columns $column]] sinks"
}
set trunk_nets [lrange $trunk_nets 0 end-[llength $tap_nets]]

# The trunk is kept as built: neither the tree builder nor repair sizes,
# replaces or buffers its cells and nets.
foreach inst $trunk_buffers {
    set_dont_touch $inst
}
foreach net $trunk_nets {
    set_dont_touch [sta::db_to_sta_net $net]
}
detailed_placement
foreach inst $trunk_buffers {
    [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The builder works below the taps alone, on the tap nets, on the nets
# behind the clock gates and on pclk.
proc gated_nets {} {
    set nets {}
    foreach inst [$::block getInsts] {
        if {![string match $::cts_gate_pattern [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $::cts_gate_output] getNet]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}
# Arrival at the slow corner: partition clock pins, trunk taps and the
# top's registers
proc clock_arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || abs($value) >= 1e6} {
        return ""
    }
    return $value
}
proc report_arrivals {stage} {
    foreach name $::partition_names {
        puts [format "%s: %s/%s arrival %.3f ns" $stage $name $::partition_clock_pin \
            [clock_arrival [get_pins $name/$::partition_clock_pin]]]
    }
    set times {}
    foreach pin [get_pins -hierarchical */CLK] {
        set inst [get_property $pin full_name]
        if {[string match $::cts_gate_pattern [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set value [clock_arrival $pin]
        if {$value ne ""} {
            lappend times $value
        }
    }
    set sorted [lsort -real $times]
    set total 0.0
    foreach value $times { set total [expr {$total + $value}] }
    puts [format "%s: top registers %d, arrival mean %.3f min %.3f max %.3f ns" $stage [llength $times] \
        [expr {$total / [llength $times]}] [lindex $sorted 0] [lindex $sorted end]]
}
proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# One build on the tap nets, the nets behind the clock gates and pclk.
# The partitions' clock pins stay off the build, so that each is driven
# by its tap alone.
set partition_iterms [lmap name $partition_names { [$block findInst $name] findITerm $partition_clock_pin }]
foreach iterm $partition_iterms {
    $iterm disconnect
}
set gate_nets [gated_nets]
set tree_nets [concat $tap_nets $gate_nets [list [[$block findBTerm $scan_pclk_port] getNet]]]
puts "clock_tree: trees on [llength $tree_nets] nets, [llength $gate_nets] of them behind clock gates"
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -max_skew $cts_max_skew \
    -clk_nets [lmap net $tree_nets { $net getName }]
# Each column's root stands beside its tap and takes every sink of the
# tap but the partition's clock pin, so that the four taps drive alike.
set column_nets {}
foreach iterm $partition_iterms net $tap_nets {
    set loads [lmap load [$net getITerms] {
        if {![$load isInputSignal]} continue
        sta::db_to_sta_pin $load
    }]
    lassign [$iterm getAvgXY] - x y
    set name [string map {clk_tap_ clk_column_} [[[lindex [lmap driver [$net getITerms] { if {![$driver isOutputSignal]} continue; set driver }] 0] getInst] getName]]
    set root [insert_buffer -buffer_cell $cts_trunk_buffer \
        -location [list [um [expr {$x + [dbu $cts_column_offset]}]] [um [expr {$y + [dbu $cts_trunk_lift]}]]] \
        -buffer_name $name -net_name ${name}_net -load_pins $loads]
    lappend column_nets [[output_iterm [sta::sta_to_db_inst $root]] getNet]
    $iterm connect $net
}
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Gated branches
# ---------------------------------------------------------------------------
# The builder does not balance a gated branch against the rest of its
# column: the gate, and the tree behind it, come on top of a register's
# place in the tree. Each gate is therefore taken off the tree higher up,
# at the net whose arrival best takes back what its registers are late
# against the column's ungated registers.
proc late_arrival {iterm} {
    set value [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
    if {$value eq "" || abs($value) >= 1e6} {
        return ""
    }
    return $value
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            return $iterm
        }
    }
    return NULL
}

proc is_gate {inst} {
    string match $::cts_gate_pattern [[$inst getMaster] getName]
}

# Cells of the tree: any buffer that the builder or repair put on a clock
# net, not the designed ones under dont_touch
proc is_tree_cell {inst} {
    expr {[string match $::cts_tree_cell_pattern [[$inst getMaster] getName]] && ![$inst isDoNotTouch]}
}

# Clock sinks below a net: register and macro clock pins, through the
# tree's buffers and, unless told not to, through clock gates
proc sinks_below {net {through_gates 1}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_cell $inst]} {
            lappend sinks {*}[sinks_below [[output_iterm $inst] getNet] $through_gates]
        } elseif {[is_gate $inst]} {
            if {$through_gates && [[$iterm getMTerm] getName] eq $::cts_gate_clock_in} {
                lappend sinks {*}[sinks_below [[$inst findITerm $::cts_gate_output] getNet] $through_gates]
            }
        } elseif {[[$inst getMaster] isBlock] || [$inst findITerm $::cts_gate_clock_in] ne "NULL"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_arrival {iterms} {
    set total 0.0
    set count 0
    foreach iterm $iterms {
        set value [late_arrival $iterm]
        if {$value ne ""} {
            set total [expr {$total + $value}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    expr {$total / $count}
}

# Drop tree buffers left without loads, and their nets
proc drop_unloaded {inst} {
    set out [output_iterm $inst]
    set net [$out getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
    }
    set in [input_iterm $inst]
    set upstream [expr {$in eq "NULL" ? "NULL" : [$in getNet]}]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
    if {$upstream ne "NULL"} {
        foreach iterm [$upstream getITerms] {
            if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
                drop_unloaded [$iterm getInst]
            }
        }
    }
}

proc partition_arrival {column} {
    set pin [lindex $::partition_iterms $column]
    expr {[late_arrival $pin] + ($::part_early_insertion + $::part_late_insertion) / 2 * $::budget_late_derate}
}

# A branch's ancestors up to its column's root, each with the arrival at
# its driver, or nothing if the branch is not in that column's tree
proc ancestors {clock_in column_net} {
    set chain {}
    set net [$clock_in getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return {}
        }
        lappend chain [list $net [late_arrival $driver]]
        if {$net eq $column_net} {
            return $chain
        }
        if {![is_tree_cell [$driver getInst]]} {
            return {}
        }
        set net [[input_iterm [$driver getInst]] getNet]
    }
    return {}
}

# Gates whose registers arrive late against the ungated registers of
# their column are moved to the ancestor whose arrival best takes that
# back. Aimed at the partitions' registers instead, the gates' new wires
# from far up the tree made every column later (run R29). The moves are chosen
# on one timing of the tree and then made.
proc lift_gates {} {
    set moves {}
    for {set column 0} {$column < [llength $::column_nets]} {incr column} {
        set column_net [lindex $::column_nets $column]
        set goal [mean_arrival [sinks_below $column_net 0]]
        set branches {}
        foreach net $::gate_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend branches [list [[$iterm getInst] findITerm $::cts_gate_clock_in] $net]
                }
            }
        }
        foreach branch $branches {
            lassign $branch clock_in net
            set chain [ancestors $clock_in $column_net]
            if {![llength $chain]} continue
            set mean [mean_arrival [sinks_below $net]]
            if {$mean eq ""} continue
            set late [expr {$mean - $goal}]
            if {$late < $::cts_lift_min} continue
            set aim [expr {[late_arrival $clock_in] - $late}]
            set best [lindex $chain 0]
            foreach entry $chain {
                if {abs([lindex $entry 1] - $aim) < abs([lindex $best 1] - $aim)} {
                    set best $entry
                }
            }
            set old [$clock_in getNet]
            if {[lindex $best 0] eq $old} continue
            $clock_in disconnect
            $clock_in connect [lindex $best 0]
            foreach iterm [$old getITerms] {
                if {[$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} {
                    drop_unloaded [$iterm getInst]
                }
            }
            lappend moves [list $clock_in $late]
        }
    }
    puts "clock_tree: [llength $moves] clock gates taken off higher up"
    estimate_parasitics -placement
}
lift_gates

# ---------------------------------------------------------------------------
# Column delay
# ---------------------------------------------------------------------------
# The top's registers meet the partitions' registers: each column's root
# gets delay cells ahead of it until the top's mean arrival reaches the
# partitions' mean, the clock pin's arrival and the view's insertion with
# the late derate.
set delay_cells {}
set short [lrepeat [llength $column_nets] 1]
for {set stage 0} {$stage <= $cts_column_delay_max} {incr stage} {
    set added 0
    for {set column 0} {$column < [llength $column_nets]} {incr column} {
        set net  [lindex $column_nets $column]
        set goal [partition_arrival $column]
        set now  [mean_arrival [sinks_below $net]]
        puts [format "clock_tree: column %d, %d delay cells, top registers %.3f ns, partition's registers %.3f ns" \
            $column $stage $now $goal]
        if {![lindex $short $column] || $now >= $goal - $cts_column_delay_step / 2 || $stage == $cts_column_delay_max} {
            lset short $column 0
            continue
        }
        # A delay cell ahead of the column's root
        set root ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set root [$iterm getInst] } }
        set root_in [input_iterm $root]
        lassign [$root getLocation] x y
        set name [format "clk_delay_%d_%d" $column $stage]
        lappend delay_cells [insert_buffer -buffer_cell $cts_delay_buffer \
            -location [list [um [expr {$x - [dbu 6]}]] [um $y]] \
            -buffer_name $name -net_name ${name}_net -load_pins [list [sta::db_to_sta_pin $root_in]]]
        incr added
    }
    if {!$added} break
    estimate_parasitics -placement
}
# The taps' nets, the delay cells and the columns' roots are kept as built.
foreach cell $delay_cells {
    set_dont_touch $cell
}
foreach net $tap_nets column $column_nets {
    set_dont_touch [sta::db_to_sta_net $net]
    foreach iterm [$column getITerms] {
        if {[$iterm isOutputSignal]} {
            set_dont_touch [sta::db_to_sta_inst [$iterm getInst]]
        }
    }
}
detailed_placement
report_arrivals clock_tree_balanced

# A tap's first wire can run far to the SRAMs of its column
repair_clock_nets -max_wire_length $cts_max_wire_length

# Port budgets now count from the tree's mean arrival, so the SDC is read
# again with the clocks propagated.
set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_clock_skew -digits 3 > $reports/clock_tree_skew.rpt
report_clock_skew -hold -digits 3 >> $reports/clock_tree_skew.rpt
report_figures clock_tree_built

report_arrivals clock_tree_built

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, and each mode holds it by
# case analysis, which would leave its port net unbuffered.
repair_design -case_ports

# Setup repair may otherwise retime the tree for near misses, which moves
# a partition's clock away from the top's registers that it meets.
repair_timing -setup -setup_margin $repair_setup_margin -skip_last_gasp
# Hold is repaired with the setup budgets in force, so that no delay cell
# takes a path past its budget.
time_budgets
time_hold_budgets
repair_timing -hold -hold_margin $repair_hold_margin
untime_hold_budgets
untime_budgets

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage clock_tree
report_figures clock_tree

save_stage
