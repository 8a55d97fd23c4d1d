# ---------------------------------------------------------------------------
# layout_hooks.tcl : laypnr's own commands and options for the flow
# ---------------------------------------------------------------------------
# Each hook takes the OpenROAD options of its command from the stage and
# adds laypnr's own, with values from the stage's settings.

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
proc hook_global_placement {args} {
    global_placement {*}$args -random_seed $::place_random_seed
}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
proc hook_clock_tree_synthesis {args} {
    clock_tree_synthesis {*}$args -max_skew $::cts_max_skew
}

# Timer pin of a database pin, for insert_buffer -load_pins
proc hook_sta_pin {iterm} {
    return [sta::db_to_sta_pin $iterm]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Nets of ports under set_case_analysis are buffered too.
proc hook_repair_design {args} {
    repair_design {*}$args -case_ports
}

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
proc hook_detailed_route {args} {
    detailed_route {*}$args -droute_time_limit $::droute_time_limit
}

# Antenna faults are cured by metal bridges alone, without diodes.
proc hook_detailed_route_bridges {args} {
    detailed_route {*}$args -bridge_antennas
}

# Rule check of the routed wires as they stand, without routing
proc hook_check_route {report} {
    detailed_route -check_only -output_drc $report
}

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
# Runs body once for each shape of a wire, in the wire's order, with the
# shape in shape_var. break, continue, return and errors act as in foreach.
proc hook_foreach_wire_shape {shape_var wire body} {
    upvar 1 $shape_var shape
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        set code [catch {uplevel 1 $body} result options]
        if {$code == 3} {
            break
        }
        if {$code != 0 && $code != 4} {
            dict incr options -level
            return -options $options $result
        }
    }
}
