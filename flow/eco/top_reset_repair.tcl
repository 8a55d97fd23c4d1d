# ---------------------------------------------------------------------------
# top_reset_repair.tcl : stronger buffers on the top's test-mode reset path
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. top open_top.tcl]

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $routing_signal_layers -] bottom_layer top_layer

# ---------------------------------------------------------------------------
# Cells and net pins at the start
# ---------------------------------------------------------------------------
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]
    }
    return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start_pins([$net getName]) [net_pins $net]
}

array set start_master {}
array set start_place {}
set start_placed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set start_master($name) [[$inst getMaster] getName]
    set start_place($name) [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed $name
    }
}

# ---------------------------------------------------------------------------
# Reset path through the test-mode multiplexer
# ---------------------------------------------------------------------------
# In shift mode test_mode takes rst_n through a multiplexer straight to the
# partitions' resets, which must settle within one clk period. The partition
# ECO loaded the partitions' own reset trees, and the flat path missed that
# bound by tens of picoseconds, so every single-drive buffer and inverter
# from rst_n through the multiplexer to a partition's rst_n pin is sized
# up. A faster reset is safe before the multiplexer, since no hold check
# starts at rst_n, and after it costs the functional reset about 50 ps of
# removal slack at the fast corner, where over 0.6 ns is left.
proc output_net {inst} {
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [$iterm getNet]
        }
    }
    return $output
}

# The buffers, inverters and delay cells below a net, each with the one
# that drives it, and the multiplexers and partition pins where the tree
# ends
proc buffer_tree {net driver} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        set master [$inst getMaster]
        if {[regexp {__((clk)?(buf|inv)_[0-9]+|dlygate\w+|clkdlybuf\w+|dlymetal\w+)$} [$master getName]]} {
            set ::driver_of($name) $driver
            set output [output_net $inst]
            if {$output ne "" && $output ne "NULL"} {
                buffer_tree $output $name
            }
        } elseif {[string match *__mux2_* [$master getName]]} {
            set ::driver_of($name) $driver
            lappend ::tree_muxes $name
        } elseif {[$master isBlock] && [[$iterm getMTerm] getName] eq "rst_n"} {
            lappend ::tree_partitions $name $driver
        }
    }
}

# Single-drive buffers and inverters from a cell back to the top of its tree
proc weak_drivers {name} {
    set found {}
    while {$name ne ""} {
        set master [[[$::block findInst $name] getMaster] getName]
        if {[regexp {__(clk)?(buf|inv)_1$} $master]} {
            lappend found $name
        }
        set name $::driver_of($name)
    }
    return $found
}

# Global routes follow every change from here on.
global_route -start_incremental

array set driver_of {}
set tree_muxes {}
set tree_partitions {}
buffer_tree [[$block findBTerm rst_n] getNet] ""
if {[llength $tree_muxes] != 1} {
    error "top_reset_repair: [llength $tree_muxes] multiplexers on the buffer tree of rst_n, expected one"
}
set test_mux [lindex $tree_muxes 0]
set weak [weak_drivers $driver_of($test_mux)]

buffer_tree [output_net [$block findInst $test_mux]] ""
if {[llength $tree_partitions] != 8} {
    error "top_reset_repair: [expr {[llength $tree_partitions] / 2}] partition reset pins below $test_mux, expected 4"
}
foreach {partition driver} $tree_partitions {
    foreach name [weak_drivers $driver] {
        if {$name ni $weak} {
            lappend weak $name
        }
    }
}

set sized {}
foreach name $weak {
    set master [[[$block findInst $name] getMaster] getName]
    regexp {^(.*__)(clk)?(buf|inv)_1$} $master -> library clock kind
    set stronger ${library}${kind}_2
    if {![replace_cell $name $stronger]} {
        error "top_reset_repair: $name could not become $stronger"
    }
    lappend sized $name
    puts "top_reset_repair: $name $master to $stronger"
}
if {![llength $sized]} {
    error "top_reset_repair: no single-drive buffer or inverter between rst_n and the partitions"
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Fill is taken out so that a larger cell finds room beside its place.
# Every other cell is locked.
remove_fillers
foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $name ni $sized} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name $start_placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Routes
# ---------------------------------------------------------------------------
# A net whose pins changed, moved or changed cell loses its wires, so that
# the router draws it again.
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set net_name [$net getName]
    if {[info exists start_pins($net_name)] && $start_pins($net_name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "top_reset_repair: $rerouted nets to route again"
global_route -end_incremental

proc route_changed {round} {
    global bottom_layer top_layer droute_iterations droute_seed reports
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $droute_iterations -or_seed $droute_seed \
        -output_drc $reports/top_reset_repair_drc_$round.rpt -verbose 1
}

route_changed 1
for {set round 2} {$round <= 4} {incr round} {
    set violations [check_antennas -report_file $reports/top_reset_repair_antennas_[expr {$round - 1}].rpt]
    puts "top_reset_repair: antenna check [expr {$round - 1}]: $violations"
    if {$violations == 0} break
    repair_antennas $kit_diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    route_changed $round
}
check_antennas -report_file $reports/top_reset_repair_antennas.rpt

filler_placement $kit_fill_cells
check_placement -verbose
global_connect

# ---------------------------------------------------------------------------
# Changed cells
# ---------------------------------------------------------------------------
set changed [open $reports/top_reset_repair_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![info exists start_master($name)]} {
        puts $changed "added   $name [[$inst getMaster] getName]"
        continue
    }
    if {$start_master($name) ne [[$inst getMaster] getName]} {
        puts $changed "resized $name $start_master($name) [[$inst getMaster] getName]"
    }
    if {$start_place($name) ne [$inst getLocation]} {
        puts $changed "moved   $name [join $start_place($name) ,] [join [$inst getLocation] ,]"
    }
}
foreach name [array names start_master] {
    if {[$block findInst $name] eq "NULL" && $start_master($name) ni $kit_fill_cells} {
        puts $changed "removed $name $start_master($name)"
    }
}
close $changed

save_stage
