# ---------------------------------------------------------------------------
# clock_tree.tcl : clk trunk and trees, then setup and hold repair
# ---------------------------------------------------------------------------

set all_corners 1
source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
source [file join [file dirname [info script]] budget_timing.tcl]

# ---------------------------------------------------------------------------
# Trunk of clk
# ---------------------------------------------------------------------------
# Each partition's clock pin marks the centre of its column. The taps stand
# above those pins, the two branch points halfway between the taps of each
# half, and the centre above the channel between partitions 1 and 2, so
# that every tap lies the same wire length from the port.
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
    lset columns $column [concat [lindex $columns $column] [list [hook_sta_pin $iterm]]]
}

set trunk_buffers {}
proc trunk_buffer {name x y args} {
    set inst [insert_buffer -buffer_cell $::cts_trunk_buffer -location [list [um $x] [um $y]] \
        -buffer_name $name -net_name ${name}_net {*}$args]
    lappend ::trunk_buffers $inst
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
}

# Root at the port, then the riser at the top of the channel
set root_net  [trunk_buffer clk_trunk_root  $port_x [expr {$port_y + [dbu 10]}] -net [$clock_net getName]]
set riser_net [trunk_buffer clk_trunk_riser $centre_x $trunk_y -net [$root_net getName]]

# Branch points, then one tap per column
set half [expr {[llength $part_pins] / 2}]
trunk_buffer clk_trunk_west $west_x $trunk_y -load_pins [concat {*}[lrange $columns 0 $half-1]]
trunk_buffer clk_trunk_east $east_x $trunk_y -load_pins [concat {*}[lrange $columns $half end]]

for {set column 0} {$column < [llength $part_pins]} {incr column} {
    trunk_buffer clk_tap_$column [lindex $part_pins $column] $trunk_y -load_pins [lindex $columns $column]
    puts "clock_tree: tap $column takes [llength [lindex $columns $column]] sinks"
}

# The trunk is kept as built, so that neither the tree builder nor repair
# sizes or replaces it.
foreach inst $trunk_buffers {
    set_dont_touch $inst
}
detailed_placement
foreach inst $trunk_buffers {
    [sta::sta_to_db_inst $inst] setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Trees
# ---------------------------------------------------------------------------
# The builder grows the trees from both clock ports. It keeps the trunk,
# which is under dont_touch, and adds its own cells below the taps, so
# that the registers behind clock gates and the partitions' registers
# behind their insertion delay are balanced in one tree.
hook_clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers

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

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# scan_en reaches every scan flop and clock gate, and each mode holds it by
# case analysis, which would leave its port net unbuffered.
hook_repair_design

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
