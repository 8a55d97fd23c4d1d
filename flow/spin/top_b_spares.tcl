# ---------------------------------------------------------------------------
# top_b_spares.tcl : spare gates and spare registers along the context channel
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] top_spares.tcl]

# ---------------------------------------------------------------------------
# Spare register slots
# ---------------------------------------------------------------------------
# Each lane gets an equal share of the registers, spread evenly over the
# middle of its own and its ranger's cells, half a grid pitch above the
# middle line of its spare gates.
set flop_count [expr {$top_spare_flops_per_chain * $scan_clk_chains}]
set lane_flops [expr {$flop_count / $lanes}]
if {$lane_flops * $lanes != $flop_count} {
    error "top_b_spares: $flop_count spare registers do not share out over $lanes lanes"
}

set slots {}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x_values {}
    set y_values {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        foreach pattern $top_spare_anchor_patterns {
            if {[string match [format $pattern $lane] $name]} {
                lassign [$inst getLocation] x y
                lappend x_values $x
                lappend y_values $y
                break
            }
        }
    }
    set x_values [lsort -integer $x_values]
    set y_values [lsort -integer $y_values]
    set count [llength $x_values]
    set x_low  [lindex $x_values [expr {$count / 10}]]
    set x_high [lindex $x_values [expr {$count * 9 / 10}]]
    set y_mid  [lindex $y_values [expr {$count / 2}]]
    for {set slot 0} {$slot < $lane_flops} {incr slot} {
        set x [expr {$x_low + ($x_high - $x_low) * (2 * $slot + 1) / (2 * $lane_flops)}]
        lappend slots [list $x [expr {$y_mid + $pitch_y / 2}]]
    }
}

# ---------------------------------------------------------------------------
# Chain links
# ---------------------------------------------------------------------------
# Stitching has just run, so every link of a top segment is one net from a
# flop's Q to the next flop's scan data pin.
proc chain_flops {chain} {
    set net [[$::block findBTerm $::scan_in_port\[$chain\]] getNet]
    set flops {}
    while {1} {
        set next {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq $::kit_scan_data_pin} {
                lappend next [$iterm getInst]
            }
        }
        if {![llength $next]} {
            return $flops
        }
        if {[llength $next] > 1} {
            error "top_b_spares: chain $chain forks at [$net getName]"
        }
        set flop [lindex $next 0]
        lappend flops $flop
        set net [[$flop findITerm Q] getNet]
    }
}

proc distance {inst x y} {
    lassign [$inst getLocation] inst_x inst_y
    expr {abs($inst_x - $x) + abs($inst_y - $y)}
}

# ---------------------------------------------------------------------------
# Spare registers
# ---------------------------------------------------------------------------
# Slots go to the chains in turn, so each chain takes its registers from
# lanes spread along the channel. A register splits the link of its chain
# that its slot lengthens least, between two of the top's own flops. Its data pin is
# tied low and its asynchronous set or clear pin high from a tie cell beside
# it, and its clock pin is on the clk port's net like the top's other
# ungated registers, so that the tree builder takes it as a sink. Unlike
# the spare gates, the registers are not kept under dont_touch, because the
# tree builder refuses to move the clock pin of such a cell onto its
# buffers. Repair may therefore size up a register that drives a long scan
# wire.
set clk_net [[$block findBTerm $scan_clk_port] getNet]
set flop_group_size [llength $top_spare_flop_group]

set index 0
foreach slot $slots {
    lassign $slot x y
    set chain [expr {$index % $scan_clk_chains}]
    set flops [chain_flops $chain]
    set best ""
    for {set position 1} {$position < [llength $flops]} {incr position} {
        set from [lindex $flops [expr {$position - 1}]]
        set to   [lindex $flops $position]
        if {[string match $spare_name_pattern [$from getName]] || [string match $spare_name_pattern [$to getName]]} {
            continue
        }
        lassign [$to getLocation] to_x to_y
        set cost [expr {[distance $from $x $y] + [distance $to $x $y] - [distance $from $to_x $to_y]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $from $to]
        }
    }
    if {$best eq ""} {
        error "top_b_spares: chain $chain has no link between two top flops"
    }
    lassign $best cost from to

    set master [$db findMaster [lindex $top_spare_flop_group [expr {$index % $flop_group_size}]]]
    set flop [odb::dbInst_create $block $master "spare_flop_$index"]
    set tie  [odb::dbInst_create $block [$db findMaster $kit_tie_cell] "spare_tie_flop_$index"]
    set low_net  [odb::dbNet_create $block "spare_tie_low_flop_$index"]
    set high_net [odb::dbNet_create $block "spare_tie_high_flop_$index"]
    [$tie findITerm $kit_tie_low_pin] connect $low_net
    [$tie findITerm $top_spare_tie_high_pin] connect $high_net

    set link_net [[$from findITerm Q] getNet]
    set scan_data [$to findITerm $kit_scan_data_pin]
    set scan_enable_net [[$to findITerm $kit_scan_enable_pin] getNet]
    set output_net [odb::dbNet_create $block "spare_flop_q_$index"]
    $scan_data disconnect
    $scan_data connect $output_net
    foreach iterm [$flop getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        } elseif {![$iterm isInputSignal]} {
            continue
        } elseif {$pin eq "CLK"} {
            $iterm connect $clk_net
        } elseif {$pin eq $kit_scan_data_pin} {
            $iterm connect $link_net
        } elseif {$pin eq $kit_scan_enable_pin} {
            $iterm connect $scan_enable_net
        } elseif {$pin eq "D"} {
            $iterm connect $low_net
        } else {
            $iterm connect $high_net
        }
    }

    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    $tie setLocation [expr {min([$core xMax] - 10 * $site_width, $x + [$master getWidth] + $site_width)}] $y
    $tie setPlacementStatus PLACED

    puts [format "top_b_spares: spare_flop_%d %s at %.1f %.1f um on chain %d between %s and %s (%.0f um added)" \
        $index [$master getName] [um $x] [um $y] $chain [$from getName] [$to getName] [um $cost]]
    incr index
}

global_connect

for {set chain 0} {$chain < $scan_clk_chains} {incr chain} {
    puts "top_b_spares: chain $chain has [llength [chain_flops $chain]] top flops"
}
puts "top_b_spares: $index spare registers"
save_stage
