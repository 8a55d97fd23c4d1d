# ---------------------------------------------------------------------------
# eco_patch.tcl : changed cones into the routed partition
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. open_design.tcl]

set reports $::env(FLOW_REPORTS)
set db [ord::get_db]
set eco_place_density 0.70
set eco_setup_margin  0.15
set eco_repair_rounds 2

# Hold is repaired to a smaller margin than the flow's, which the signed-off
# paths already meet, so that the ECO pads no path it did not change.
set eco_hold_margin   0.05
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -global_routing
report_figures eco_start

# ---------------------------------------------------------------------------
# Net pins before the change
# ---------------------------------------------------------------------------
# A net whose pins or their cells' places differ at the end loses its wires,
# so that the router draws it again.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]
    }
    return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start_pins([$net getName]) [net_pins $net]
}
set start_cells {}
set start_placed {}
foreach inst [$block getInsts] {
    lappend start_cells [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed [$inst getName]
    }
}

# Cells that drove nothing before the change are left as they are
proc drives_nothing {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return [expr {$outputs > 0}]
}

array set idle_before {}
foreach inst [$block getInsts] {
    if {[drives_nothing $inst]} {
        set idle_before([$inst getName]) 1
    }
}

# ---------------------------------------------------------------------------
# Edit helpers for the generated patch
# ---------------------------------------------------------------------------
proc eco_net_create {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists"
    }
    return $net
}

proc eco_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "eco: no port $name"
    }
    return [$bterm getNet]
}

proc eco_pin_net {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no cell $inst_name"
    }
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_open_[$inst getId]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc eco_inst_create {master_name name x y} {
    set master [$::db findMaster $master_name]
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_cells $name
    return $inst
}

# A spare leaves its tie net and keeps its place; an added register's
# spare takes the register's name.
proc eco_use_spare {name {new_name ""}} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no spare $name"
    }
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    if {$new_name ne ""} {
        $inst rename $new_name
    }
    lappend ::eco_spares $name
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc eco_reconnect {inst_name pin net} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "eco: no register $inst_name"
    }
    eco_connect $inst $pin $net
}

# An added flop takes clock, reset and scan enable from a neighbour on the
# same clock, and enters the scan chain just ahead of it.
proc eco_flop_join {inst neighbour_name} {
    set neighbour [$::block findInst $neighbour_name]
    foreach pin {CLK RESET_B SCE} {
        if {[$inst findITerm $pin] ne "NULL"} {
            eco_connect $inst $pin [[$neighbour findITerm $pin] getNet]
        }
    }
    set scan_in [$neighbour findITerm SCD]
    set chain_net [$scan_in getNet]
    $scan_in disconnect
    eco_connect $inst SCD $chain_net
    $scan_in connect [[$inst findITerm Q] getNet]
}

# ---------------------------------------------------------------------------
# Cone patch
# ---------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

source $::env(ECO_PATCH)

# A register that the change removed leaves its scan chain first: the flop
# after it takes its scan input.
foreach name $eco_removed_registers {
    set inst [$block findInst $name]
    set chain_net [[$inst findITerm SCD] getNet]
    set out_net [[$inst findITerm Q] getNet]
    if {[llength [$out_net getBTerms]]} {
        error "eco: removed register $name ends a scan chain"
    }
    foreach iterm [$out_net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCD" && [$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $chain_net
        }
    }
}

# Gates that the change left without readers go, until none is left
array set removed_register {}
foreach name $eco_removed_registers {
    set removed_register([[$block findInst $name] getId]) 1
}
set swept {}
set sweeping 1
while {$sweeping} {
    set sweeping 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists idle_before($name)]} continue
        if {[string match $spare_name_pattern $name]} continue
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[$inst findITerm CLK] ne "NULL" && ![info exists removed_register([$inst getId])]} continue
        if {![drives_nothing $inst]} continue
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend nets $net
            }
        }
        lappend swept $name
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        set sweeping 1
    }
}
puts "eco: [llength $eco_cells] new cells, [llength $eco_spares] spares used, [llength $swept] cells swept"

# A net whose pins or their cells' places changed loses its wires, so that
# the end of each incremental session routes it globally again.
proc destroy_changed_wires {} {
    set count 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[info exists ::start_pins($name)] && $::start_pins($name) eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    return $count
}

# Every cell that stood placed before the change is locked around
# placement, so only new cells move.
proc lock_start_cells {status} {
    foreach name $::start_placed {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

proc place_new_cells {} {
    detailed_placement
    check_placement -verbose
    global_connect
}

# The added flops get leaf buffers of their own, one for every four or so
# placed near each other. Each buffer is fed from the net that feeds the
# nearest signed-off leaf buffer, so it stands at the leaves' level of the
# tree. Two new flops on a signed-off leaf, a stub of up to 340 um with one
# a leaf, and groups of eight spread over 100 um each broke the clock slew
# limit at the typical corner.
set eco_clock_group_size 4
set eco_clock_buffer     sky130_fd_sc_hd__clkbuf_8

proc join_clock_groups {} {
    # Signed-off leaf buffers of the ungated clock and the nets feeding them
    array set leaf_input {}
    foreach sink_name $::eco_clock_sinks {
        set sink [$::block findInst $sink_name]
        if {$sink eq "NULL"} {
            error "eco: no clock sink $sink_name"
        }
        set leaf [[$sink findITerm CLK] getNet]
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set buffer [$iterm getInst]
                set leaf_input([$buffer getName]) [[$buffer findITerm A] getNet]
            }
        }
    }

    # Groups by a few rounds of k-means from evenly spread seeds
    set flops {}
    foreach name $::eco_added_registers {
        set inst [$::block findInst $name]
        lassign [$inst getLocation] x y
        lappend flops [list [expr {$x + $y}] $inst $x $y]
    }
    set flops [lsort -integer -index 0 $flops]
    set count [llength $flops]
    set groups [expr {($count + $::eco_clock_group_size - 1) / $::eco_clock_group_size}]
    set centers {}
    for {set group 0} {$group < $groups} {incr group} {
        set seed [lindex $flops [expr {($group * $count + $count / 2) / $groups}]]
        lappend centers [lrange $seed 2 3]
    }
    for {set round 0} {$round < 20} {incr round} {
        array unset member
        foreach flop $flops {
            lassign $flop key inst x y
            set best 0
            set best_distance -1
            for {set group 0} {$group < $groups} {incr group} {
                lassign [lindex $centers $group] center_x center_y
                set distance [expr {abs($center_x - $x) + abs($center_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $group
                    set best_distance $distance
                }
            }
            lappend member($best) $flop
        }
        set moved {}
        for {set group 0} {$group < $groups} {incr group} {
            if {![info exists member($group)]} {
                lappend moved [lindex $centers $group]
                continue
            }
            set sum_x 0
            set sum_y 0
            foreach flop $member($group) {
                set sum_x [expr {$sum_x + [lindex $flop 2]}]
                set sum_y [expr {$sum_y + [lindex $flop 3]}]
            }
            set size [llength $member($group)]
            lappend moved [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
        }
        set centers $moved
    }

    # One buffer a group, at its center
    for {set group 0} {$group < $groups} {incr group} {
        if {![info exists member($group)]} continue
        lassign [lindex $centers $group] x y
        set feed ""
        set feed_distance -1
        foreach leaf_name [array names leaf_input] {
            lassign [[$::block findInst $leaf_name] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$feed_distance < 0 || $distance < $feed_distance} {
                set feed $leaf_input($leaf_name)
                set feed_distance $distance
            }
        }
        set buffer [eco_inst_create $::eco_clock_buffer eco_clkbuf_$group $x $y]
        set net [eco_net_create eco_clknet_$group]
        $net setSigType CLOCK
        eco_connect $buffer A $feed
        eco_connect $buffer X $net
        foreach flop $member($group) {
            eco_connect [lindex $flop 1] CLK $net
        }
        puts [format "eco: eco_clkbuf_%d on %s, %d flops, %.1f um from its feed" $group [$feed getName] \
            [llength $member($group)] [ord::dbu_to_microns $feed_distance]]
    }
}

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# The new cells are spread over the free sites near their pins by a global
# placement with every other cell locked, then legalized. The density is
# above the flow's, since only the gaps left by fill are free.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
lock_start_cells LOCKED
global_placement -skip_initial_place -timing_driven -density $eco_place_density
place_new_cells
join_clock_groups
place_new_cells
estimate_parasitics -placement
report_figures eco_placed
puts "eco: [destroy_changed_wires] nets to route again"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Repair of the changed paths on global routes
# ---------------------------------------------------------------------------
# Unchanged cells keep their size and place; repair buffers and sizes the
# new cells only. They stay locked through repair, which can also move
# cells.
array set kept_before {}
foreach name $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $name ni $eco_spares} {
        set kept_before($name) [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
    estimate_parasitics -global_routing
    report_figures eco_routed_$round
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    place_new_cells
    puts "eco: round $round, [destroy_changed_wires] nets to route again"
    global_route -end_incremental
}

# ---------------------------------------------------------------------------
# Sizing ahead of detailed routing
# ---------------------------------------------------------------------------
# Detailed routing loses 0.4 to 1.0 ns on the new nets, which detour round
# the crowded lookup, and repair then declines to size the copied gates of
# the smallest drive, since it prices area against period. Each new cell
# that drives a slow edge on a path within the expected loss goes one drive
# up now, worst paths first, while the new cells can still be placed and
# routed afresh.
set eco_sizing_margin 0.60
set eco_sizing_slews  {0.25 0.18}

proc next_drive {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> base drive]} {
        return ""
    }
    foreach larger {1 2 4 6 8 12 16} {
        if {$larger <= $drive} continue
        set candidate ${base}_$larger
        if {[$::db findMaster $candidate] eq "NULL"} continue
        set usable 1
        foreach pattern $::kit_dont_use {
            if {[string match $pattern $candidate]} {
                set usable 0
            }
        }
        if {$usable} {
            return $candidate
        }
    }
    return ""
}

proc size_failing_paths {margin slew_limits} {
    set total 0
    set round 0
    foreach slew_limit $slew_limits {
        incr round
        array unset sized
        array set sized {}
        foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 8 \
                          -slack_max $margin -sort_by_slack] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} continue
                if {[get_property $pin slew_max] < $slew_limit} continue
                # A port on the path has no cell to size
                set cell [get_cells -quiet -of_objects $pin]
                if {$cell eq ""} continue
                set inst [sta::sta_to_db_inst $cell]
                if {$inst eq "NULL"} continue
                set name [$inst getName]
                if {[info exists ::kept_before($name)] || [info exists sized($name)]} continue
                set larger [next_drive [[$inst getMaster] getName]]
                if {$larger eq ""} continue
                replace_cell $cell $larger
                set sized($name) $larger
                # A used spare is locked with the cells that stood before
                # the change, and a wider one must be free to move aside.
                $inst setPlacementStatus PLACED
            }
        }
        set count [array size sized]
        incr total $count
        puts "eco: sizing round $round, $count cells, worst slack [format %.3f [sta::worst_slack -max]] ns"
    }
    return $total
}

estimate_parasitics -global_routing
global_route -start_incremental
puts "eco: [size_failing_paths $eco_sizing_margin $eco_sizing_slews] cells sized"
place_new_cells
puts "eco: sizing, [destroy_changed_wires] nets to route again"
global_route -end_incremental

lock_start_cells PLACED
# Repair can still take out a kept buffer, so a missing name is reported
# rather than taken as an error.
foreach {name kept} [array get kept_before] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        puts "eco: kept cell $name was removed by repair"
        continue
    }
    $inst setDoNotTouch $kept
}

# ---------------------------------------------------------------------------
# Antennas and reports
# ---------------------------------------------------------------------------
repair_antennas $kit_diode_cell -ratio_margin $antenna_ratio_margin
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_patch_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/eco_patch_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_patch_electrical.rpt
report_figures eco_patch

# Cells added (patch, repair and diodes), spares taken and cells removed
array set was_there {}
foreach name $start_cells {
    set was_there($name) 1
}
set record [open $reports/eco_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists was_there($name)]} {
        puts $record "added [$inst getName] [[$inst getMaster] getName]"
    }
}
foreach name $eco_spares {
    puts $record "spare $name"
}
foreach name $start_cells {
    if {[$block findInst $name] eq "NULL"} {
        puts $record "removed $name"
    }
}
close $record

save_stage
