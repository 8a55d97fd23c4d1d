# ---------------------------------------------------------------------------
# check_floorplan.tcl : placed top against floorplan and scan targets
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty $lib
}
read_liberty $kit_slow_lib
read_db $::env(FLOW_INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set failures 0

proc verdict {name passed detail} {
    puts [format "%-6s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_of {object} {
    set box [$object getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap_area {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_area_mm2 [expr {[um [$die dx]] * [um [$die dy]] / 1.0e6}]
verdict die_area [expr {$die_area_mm2 < 7.0}] \
    [format "die %.2f x %.2f um, %.3f mm2, limit 7 mm2" [um [$die dx]] [um [$die dy]] $die_area_mm2]

set partitions {}
set srams {}
set wrong_orient {}
set not_fixed {}
set off_grid {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master eq $partition_master} {
        lappend partitions $inst
    } elseif {$master eq $sram_master} {
        lappend srams $inst
    }
    if {[$inst getOrient] ne "R0"} {
        lappend wrong_orient "[$inst getName] [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend not_fixed "[$inst getName] [$inst getPlacementStatus]"
    }
    lassign [$inst getLocation] x y
    if {$x % 5 || $y % 5} {
        lappend off_grid [$inst getName]
    }
}
verdict macro_count [expr {[llength $partitions] == 4 && [llength $srams] == 8}] \
    "[llength $partitions] partitions, [llength $srams] SRAMs"
verdict macro_orient [expr {![llength $wrong_orient]}] "[llength $wrong_orient] not N [lrange $wrong_orient 0 3]"
verdict macro_fixed [expr {![llength $not_fixed]}] "[llength $not_fixed] not fixed [lrange $not_fixed 0 3]"
verdict macro_grid [expr {![llength $off_grid]}] "[llength $off_grid] off the 5 nm grid [lrange $off_grid 0 3]"

# Partitions side by side along the south edge, channels at most 40 um
set partitions [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $partitions]
set names [lmap inst $partitions { $inst getName }]
verdict partition_order [expr {$names eq $partition_names}] "west to east: $names"
set channels {}
set part_y {}
for {set index 0} {$index < [llength $partitions]} {incr index} {
    lassign [box_of [lindex $partitions $index]] x1 y1 x2 y2
    lappend part_y [um $y1]
    if {$index} {
        lappend channels [um [expr {$x1 - $previous_x2}]]
    }
    set previous_x2 $x2
}
set channel_max [expr {[llength $channels] ? [tcl::mathfunc::max {*}$channels] : 0}]
set channel_min [expr {[llength $channels] ? [tcl::mathfunc::min {*}$channels] : 0}]
verdict partition_channels [expr {$channel_max <= 40.0 && $channel_min > 0}] "channels $channels um, limit 40 um"
verdict partition_row [expr {[llength [lsort -unique $part_y]] == 1 && [lindex $part_y 0] - [um [$core yMin]] >= $floorplan_port_strip - 0.01}] \
    "south edges at $part_y um, port strip [format %.2f [expr {[lindex $part_y 0] - [um [$core yMin]]}]] um"

# SRAM columns above their partitions, with top edges on the routing grid
set column_faults {}
set grid_faults {}
for {set column 0} {$column < [llength $partitions]} {incr column} {
    lassign [box_of [lindex $partitions $column]] px1 py1 px2 py2
    set bank_tops {}
    foreach pattern [list $sram_row_a_pattern $sram_row_b_pattern] {
        set name_pattern [format $pattern $column]
        set found [lmap inst $srams { if {![string match $name_pattern [$inst getName]]} continue; set inst }]
        if {[llength $found] != 1} {
            lappend column_faults "[llength $found] SRAMs match $name_pattern"
            continue
        }
        lassign [box_of [lindex $found 0]] sx1 sy1 sx2 sy2
        if {$sx1 < $px1 || $sx2 > $px2 || $sy1 <= $py2} {
            lappend column_faults "[[lindex $found 0] getName] not over [lindex $partition_names $column]"
        }
        set lift [expr {fmod([um $sy2] - $floorplan_sram_grid_lift, $floorplan_sram_grid)}]
        if {$lift > 0.01 && $lift < $floorplan_sram_grid - 0.01} {
            lappend grid_faults [format "%s top %.3f" [[lindex $found 0] getName] [um $sy2]]
        }
        lappend bank_tops $sy1 $sy2
    }
    if {[llength $bank_tops] == 4} {
        lassign $bank_tops a_y a_top b_y b_top
        set context [um [expr {$a_y - $py2}]]
        set middle  [um [expr {$b_y - $a_top}]]
        if {$context < $floorplan_context - 0.01 || $b_y <= $a_top} {
            lappend column_faults [format "column %d: context channel %.2f um, middle gap %.2f um" $column $context $middle]
        }
    }
}
verdict sram_columns [expr {![llength $column_faults]}] "[llength $column_faults] faults [lrange $column_faults 0 3]"
verdict sram_top_grid [expr {![llength $grid_faults]}] \
    "[llength $grid_faults] tops off ${floorplan_sram_grid_lift} um above the ${floorplan_sram_grid} um grid [lrange $grid_faults 0 3]"

# ---------------------------------------------------------------------------
# Keep-outs and band utilization
# ---------------------------------------------------------------------------
set keepouts {}
foreach inst $partitions {
    set halo [ord::microns_to_dbu $floorplan_partition_halo]
    lassign [box_of $inst] x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}
foreach inst $srams {
    set halo [ord::microns_to_dbu $floorplan_sram_halo]
    lassign [box_of $inst] x1 y1 x2 y2
    lappend keepouts [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
}

set intruders {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        continue
    }
    set box [box_of $inst]
    lappend cells $box
    foreach keepout $keepouts {
        if {[overlap_area $box $keepout] > 0} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells in macro halos [lrange $intruders 0 3]"

# Bands between the macros, with the cell area (taps included) that each
# holds over its free area. Rows that routed clean on four layers stood at
# 68%, which is the ceiling here.
lassign [box_of [lindex $partitions 0]] west_x part_y - part_top
lassign [box_of [lindex $partitions end]] - - east_x -
set row_a [lmap inst $srams { if {![string match *bank_a* [$inst getName]]} continue; set inst }]
set row_b [lmap inst $srams { if {![string match *bank_b* [$inst getName]]} continue; set inst }]
set a_y   [tcl::mathfunc::min {*}[lmap inst $row_a { lindex [box_of $inst] 1 }]]
set a_top [tcl::mathfunc::max {*}[lmap inst $row_a { lindex [box_of $inst] 3 }]]
set b_y   [tcl::mathfunc::min {*}[lmap inst $row_b { lindex [box_of $inst] 1 }]]
set b_top [tcl::mathfunc::max {*}[lmap inst $row_b { lindex [box_of $inst] 3 }]]
set bands [list \
    port_strip  [list [$core xMin] [$core yMin] [$core xMax] $part_y] \
    partitions  [list [$core xMin] $part_y [$core xMax] $part_top] \
    context     [list [$core xMin] $part_top [$core xMax] $a_y] \
    row_a       [list [$core xMin] $a_y [$core xMax] $a_top] \
    middle_gap  [list [$core xMin] $a_top [$core xMax] $b_y] \
    row_b       [list [$core xMin] $b_y [$core xMax] $b_top] \
    north_band  [list [$core xMin] $b_top [$core xMax] [$core yMax]]]
set ceiling 0.68
foreach {band box} $bands {
    set free [expr {double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    foreach keepout $keepouts {
        set free [expr {$free - [overlap_area $box $keepout]}]
    }
    set used 0.0
    foreach cell $cells {
        set used [expr {$used + [overlap_area $cell $box]}]
    }
    set share [expr {$free > 0 ? $used / $free : 0.0}]
    verdict utilization_$band [expr {$share <= $ceiling}] \
        [format "%.1f%% of %.0f um2 free, ceiling %.0f%%" [expr {100 * $share}] [expr {$free / 1.0e6}] [expr {100 * $ceiling}]]
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Each port's edge, layer and stretch of edge
proc pin_place {bterm} {
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        return {}
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set die [$::block getDieArea]
    set gaps [list bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}] \
                   left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}]]
    list [lindex [lsort -integer -stride 2 -index 1 $gaps] 0] [[$box getTechLayer] getName] $x $y
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set pin_faults {}
set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set place [pin_place $bterm]
    if {![llength $place]} {
        lappend unplaced $name
        continue
    }
    lassign $place side layer x y
    set wanted_layer [expr {$side in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
    if {$layer ne $wanted_layer} {
        lappend pin_faults "$name on $layer"
    }
    set span ""
    if {[regexp {^fe(\d+)_} $name -> column]} {
        lassign [box_of [lindex $partitions $column]] x1 - x2 -
        set span [list bottom $x1 $x2 x]
    } elseif {[matches $name $pin_clock_ports]} {
        set span [list bottom [lindex [box_of [lindex $partitions 1]] 2] [lindex [box_of [lindex $partitions 2]] 0] x]
    } elseif {[matches $name $pin_wave_in_ports]} {
        set span [list left $b_y [$die yMax] y]
    } elseif {[matches $name $pin_wave_out_ports]} {
        set span [list right $b_y [$die yMax] y]
    } elseif {[matches $name $pin_west_ports]} {
        set span [list left [$die yMin] $b_y y]
    } elseif {[matches $name $pin_east_ports]} {
        set span [list right [$die yMin] $b_y y]
    }
    if {$span eq ""} {
        lappend pin_faults "$name has no side in the settings"
        continue
    }
    lassign $span wanted_side low high axis
    set position [expr {$axis eq "x" ? $x : $y}]
    if {$side ne $wanted_side || $position < $low || $position > $high} {
        lappend pin_faults [format "%s on %s at %.1f um" $name $side [um $position]]
    }
}
verdict pins_placed [expr {![llength $unplaced]}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 3]"
verdict pin_sides [expr {![llength $pin_faults]}] "[llength $pin_faults] faults [lrange $pin_faults 0 3]"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
lassign [split $routing_signal_layers -] lowest highest
set low_level  [[$tech findLayer $lowest] getRoutingLevel]
set high_level [[$tech findLayer $highest] getRoutingLevel]
verdict routing_layers [expr {$lowest eq "met1" && $highest eq "met5" && [$block getMinRoutingLayer] == $low_level && [$block getMaxRoutingLayer] == $high_level}] \
    "settings $routing_signal_layers, database levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer]"

set supply_layers {}
foreach net_name [list $kit_power_net $kit_ground_net] {
    set net [$block findNet $net_name]
    set layers {}
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    lappend supply_layers $net_name [lsort -unique $layers]
}
verdict supply_pins [expr {[dict get $supply_layers $kit_power_net] eq {met4 met5} && [dict get $supply_layers $kit_ground_net] eq {met4 met5}}] \
    "supply pin layers $supply_layers"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Repair puts buffers and inverter pairs on the chains, bufinv and bufbuf
# among them.
proc is_buffer {inst} {
    foreach pattern [concat $::kit_buffer_cells $::kit_inverter_cells sky130_fd_sc_hd__bufinv_* sky130_fd_sc_hd__bufbuf_*] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Loads of a net through the buffers and inverters that repair puts in
proc loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

set unswapped 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${kit_flop_prefix}* $master]} {
        incr unswapped
    } elseif {[string match ${kit_scan_flop_prefix}* $master]} {
        incr scan_flops
    }
}
verdict scan_swap [expr {!$unswapped}] "$unswapped flops without a scan twin, $scan_flops scan flops"

lassign $scan_partition_in partition_name partition_pin
set lengths {}
set chain_faults {}
set on_chains 0
for {set chain 0} {$chain <= $scan_pclk_chain} {incr chain} {
    set target [expr {$chain == $scan_pclk_chain ? "port $scan_out_port\[$chain\]" : "pin $partition_name/$partition_pin\[$chain\]"}]
    set net [[$block findBTerm $scan_in_port\[$chain\]] getNet]
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next {}
        foreach load [loads $net] {
            lassign $load kind object
            if {$kind eq "port" && $target eq "port $object"} {
                set ended 1
            } elseif {$kind eq "pin"} {
                set label "[[$object getInst] getName]/[[$object getMTerm] getName]"
                if {$target eq "pin $label"} {
                    set ended 1
                } elseif {[[$object getMTerm] getName] eq $kit_scan_data_pin} {
                    lappend next [$object getInst]
                }
            }
        }
        if {$ended} {
            break
        }
        if {[llength $next] != 1} {
            lappend chain_faults "chain $chain: [llength $next] scan loads after [$net getName]"
            break
        }
        set last [lindex $next 0]
        incr length
        set net [[$last findITerm Q] getNet]
    }
    if {!$ended} {
        lappend chain_faults "chain $chain does not reach $target"
    }
    if {$last ne ""} {
        foreach pattern $scan_sync_first_stages {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
            }
        }
    }
    lappend lengths $length
    incr on_chains $length
}
set clk_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths]}]
verdict scan_chains [expr {![llength $chain_faults]}] "top segment lengths $lengths [lrange $chain_faults 0 3]"
verdict scan_balance [expr {$spread <= 1}] "clk segments differ by $spread"
verdict scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
