# ---------------------------------------------------------------------------
# eco_repair.tcl : repair of the ECO's paths on extracted wires
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. open_design.tcl]

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
lassign [split $routing_signal_layers -] bottom_layer top_layer
set eco_setup_margin 0.10
set eco_hold_margin  0.05

# ---------------------------------------------------------------------------
# Extracted wires
# ---------------------------------------------------------------------------
# The routes that the ECO added detour round the crowded lookup, so their
# delay is judged on extracted wires, with each corner's own rules.
proc read_extracted {tag} {
    foreach corner $::timing_corners {
        extract_parasitics -ext_model_file [lindex [dict get $::kit_corners $corner] 1]
        write_spef $::reports/eco_repair_${tag}_$corner.spef
    }
    foreach corner $::timing_corners {
        read_spef -corner $corner $::reports/eco_repair_${tag}_$corner.spef
    }
}

read_extracted before
report_figures eco_repair_before
remove_fillers

# ---------------------------------------------------------------------------
# Cells and net pins at the start
# ---------------------------------------------------------------------------
# Only the ECO's own cells may be sized; every cell that stands now keeps
# its place, and a net whose pins changed is routed again.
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

array set eco_cell {}
set record [open $::env(ECO_CELLS) r]
foreach line [split [read $record] "\n"] {
    if {[lindex $line 0] in {added spare}} {
        set eco_cell([lindex $line 1]) 1
    }
}
close $record

set start_placed {}
array set kept_before {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend start_placed $name
    }
    if {![info exists eco_cell($name)]} {
        set kept_before($name) [$inst isDoNotTouch]
        $inst setDoNotTouch 1
    }
}

# Nets that meet no ECO cell are kept too, so that repair buffers only the
# ECO's own nets.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set own 0
    foreach iterm [$net getITerms] {
        if {[info exists eco_cell([[$iterm getInst] getName])]} {
            set own 1
            break
        }
    }
    if {!$own} {
        $net setDoNotTouch 1
        lappend kept_nets $net
    }
}

proc lock_start_cells {status} {
    foreach name $::start_placed {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------
# Every placed cell stays locked through repair, which can also move cells
global_route -start_incremental
lock_start_cells LOCKED
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
lock_start_cells PLACED
check_placement -verbose
global_connect
foreach {name kept} [array get kept_before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setDoNotTouch $kept
    }
}
foreach net $kept_nets {
    $net setDoNotTouch 0
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco_repair: $rerouted nets to route again"
global_route -end_incremental

# ---------------------------------------------------------------------------
# Routes, antennas and fill
# ---------------------------------------------------------------------------
proc route_changed {round} {
    global bottom_layer top_layer droute_iterations droute_seed reports
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $droute_iterations -or_seed $droute_seed \
        -output_drc $reports/eco_repair_drc_$round.rpt -verbose 1
}

route_changed 1
for {set round 2} {$round <= 4} {incr round} {
    set violations [check_antennas -report_file $reports/eco_repair_antennas_[expr {$round - 1}].rpt]
    puts "eco_repair: antenna check [expr {$round - 1}]: $violations"
    if {$violations == 0} break
    repair_antennas $kit_diode_cell -ratio_margin $antenna_ratio_margin
    check_placement -verbose
    global_connect
    route_changed $round
}
check_antennas -report_file $reports/eco_repair_antennas.rpt

filler_placement $kit_fill_cells
check_placement -verbose
global_connect

read_extracted after
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_repair_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/eco_repair_hold.rpt
report_figures eco_repair

# Cells that this stage added
set record [open $reports/eco_repair_cells.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists kept_before($name)] && ![info exists eco_cell($name)]
        && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        puts $record "added $name [[$inst getMaster] getName]"
    }
}
close $record

save_stage
