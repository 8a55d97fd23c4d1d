# ---------------------------------------------------------------------------
# drain_patch.tcl : drain status on the top's spare cells
# ---------------------------------------------------------------------------

# DRAIN_MODE=shift repeats the edit and global route in the shift mode's
# constraints, for its timing before the detailed route, and saves nothing.
set mode func
if {[info exists ::env(DRAIN_MODE)] && $::env(DRAIN_MODE) eq "shift"} {
    set mode shift
    set stage_sdc $::env(FLOW_SHIFT_SDC)
}

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [file dirname [file normalize [info script]]]] top open_top.tcl]

set reports $::env(FLOW_REPORTS)
set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
foreach {layer adjustment} $groute_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------------------
# Start state
# ---------------------------------------------------------------------------
# A net whose pins change loses its wires and is routed again; every other
# net keeps its wires. No cell is added, removed, moved or resized.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}

array set start_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set start_pins([$net getName]) [net_pins $net]
}
array set start_place {}
foreach inst [$block getInsts] {
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Nets of the design
# ---------------------------------------------------------------------------
# Registers are found by their RTL name, since synthesis appends the flop
# kind to it.
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        set bare [string map {\\ {}} [$inst getName]]
        if {[string first "$name\$" $bare] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "drain_patch: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "drain_patch: [$inst getName]/$pin is open"
    }
    return $net
}

proc cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "drain_patch: no cell $name"
    }
    return $inst
}

proc net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        error "drain_patch: no net $name"
    }
    return $net
}

# Terms of each lane: the swap (the enable of the buffer clock gate, step_q
# not 0), a record queued or in work (the enable of the ranger's work clock
# gate), the ranger's finished record and the link stage.
for {set lane 0} {$lane < 4} {incr lane} {
    set swap($lane)   [pin_net [cell "u_rcu.u_lane$lane.u_buffer_gate.u_cell"] GATE]
    set work($lane)   [pin_net [cell "u_rcu.u_lane$lane.u_ranger.u_work_gate.u_cell"] GATE]
    set record($lane) [pin_net [register "u_rcu.u_lane$lane.u_ranger.record_valid_q"] Q]
    set link($lane)   [pin_net [register "u_rcu.u_lane$lane.u_link.valid_q"] Q]
}

# Nets that synthesis already built carry the FIFO's empty count, the
# STATUS index and the read in execute. Each must be one that
# flow/spin/equivalent_nets.py lists for its function on release 2.1's
# netlist (make drain-nets), and equivalence proves the result.
set drain_nets {
    fifo_count_1_0_zero {fifo_count_1_0_zero equal    _01470_}
    fifo_count_5_2_zero {fifo_count_5_2_zero equal    _01469_}
    index_status        {index_status        equal    net17291}
    execute_read        {execute_read        equal    net21304}
    not_execute_read    {execute_read        inverted _03062_}
}
set found [open $reports/drain_nets.txt r]
array set listed {}
foreach line [split [read $found] "\n"] {
    if {[regexp {^(\S+)\s+equal:(.*)inverted:(.*)$} $line -> query equal inverted]} {
        set listed($query,equal) $equal
        set listed($query,inverted) $inverted
    }
}
close $found
array set drain_net {}
foreach {key entry} $drain_nets {
    lassign $entry query polarity name
    if {![info exists listed($query,$polarity)] || $name ni $listed($query,$polarity)} {
        error "drain_patch: $name is not listed as $polarity for $query in $reports/drain_nets.txt"
    }
    set drain_net($key) [net $name]
}
set fifo_low_empty  $drain_net(fifo_count_1_0_zero)
set fifo_high_empty $drain_net(fifo_count_5_2_zero)
set fifo_output     [pin_net [register "u_depth_fifo.valid_q"] Q]
set status          $drain_net(index_status)
set not_read        $drain_net(not_execute_read)
set execute_read    $drain_net(execute_read)
set enable          [pin_net [register "u_regs.enable_q"] Q]
set status_flop     [register "u_regs.rdata_q\[1\]"]
set status_next     [pin_net $status_flop D]

# ---------------------------------------------------------------------------
# Spares
# ---------------------------------------------------------------------------
# A spare must still have every input on its tie net and no output in use.
# Each is taken by query: the free spare of the kind nearest the pins that
# it will join, among those already placed.
set spare_kinds {
    nor2  {sky130_fd_sc_hd__nor2_2}
    nand2 {sky130_fd_sc_hd__nand2_2}
    mux2  {sky130_fd_sc_hd__mux2_2}
    xor2  {sky130_fd_sc_hd__xor2_2}
    flop  {sky130_fd_sc_hd__sdfxtp_1 sky130_fd_sc_hd__sdfxtp_2}
    reset_flop {sky130_fd_sc_hd__sdfrtp_1 sky130_fd_sc_hd__sdfrtp_2}
}
set free_spares {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    foreach {kind masters} $spare_kinds {
        if {[[$inst getMaster] getName] in $masters} {
            dict lappend free_spares $kind $inst
        }
    }
}

proc is_tie {net} {
    return [string match spare_tie_* [$net getName]]
}

proc check_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {[string match *sdf* [[$inst getMaster] getName]]} continue
            if {$net ne "NULL"} {
                error "drain_patch: spare [$inst getName] drives [$net getName]"
            }
        } elseif {$pin ni {CLK SCD SCE} && ![is_tie $net]} {
            error "drain_patch: spare [$inst getName] input $pin is on [$net getName]"
        }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of the drivers of these nets and of these cells, tie cells left
# out
proc anchor {items} {
    set x 0
    set y 0
    set count 0
    foreach item $items {
        set insts {}
        if {[string match *dbNet $item]} {
            foreach iterm [$item getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend insts [$iterm getInst]
                }
            }
        } else {
            lappend insts $item
        }
        foreach inst $insts {
            if {[string match spare_tie* [$inst getName]]} continue
            lassign [centre $inst] cx cy
            set x [expr {$x + $cx}]
            set y [expr {$y + $cy}]
            incr count
        }
    }
    if {$count == 0} {
        error "drain_patch: no place to take a spare near $items"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set used_spares {}
proc take_spare {kind point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [dict get $::free_spares $kind] {
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "drain_patch: no free spare $kind"
    }
    dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $best]
    check_free $best
    lappend ::used_spares [$best getName]
    $best setDoNotTouch 0
    return $best
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "drain_patch: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "drain_patch: net $name exists"
    }
    return $net
}

# gate KIND {PIN NET ...} NEW_NET [LOADS]: the spare nearest the drivers of
# its inputs and the cells that it will drive. Pins not named stay tied low.
array set gate_output {nor2 Y nand2 Y mux2 X xor2 X}
proc gate {kind inputs net_name {loads {}}} {
    set inst [take_spare $kind [anchor [concat [dict values $inputs] $loads]]]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set net [new_net $net_name]
    connect $inst $::gate_output($kind) $net
    puts [format "drain_patch: %-28s %-10s %s" $net_name $kind [$inst getName]]
    return $net
}

# A spare register keeps its clock, scan pins and place on its chain. Its
# data pin, and for a reset register its clear pin, move from the tie cell.
proc register_from_spare {kind name data_nets reset_net} {
    set inst [take_spare $kind [anchor $data_nets]]
    if {$reset_net ne ""} {
        connect $inst RESET_B $reset_net
    }
    puts [format "drain_patch: %-28s %-10s %s" $name $kind [$inst getName]]
    lappend ::register_names [$inst getName] $name
    return $inst
}

# ---------------------------------------------------------------------------
# Idle stages of the lanes and the FIFO
# ---------------------------------------------------------------------------
# The registers are taken first, beside the terms that they sample, so that
# the gates between can be placed by both ends.
set register_names {}
for {set lane 0} {$lane < 4} {incr lane} {
    set lane_flop($lane) [register_from_spare flop "u_rcu.u_lane$lane.drain_idle_q" \
        [list $swap($lane) $work($lane) $record($lane) $link($lane)] ""]
    set lane_idle($lane) [pin_net $lane_flop($lane) Q]
}
set fifo_flop [register_from_spare flop "u_depth_fifo.drain_idle_q" \
    [list $fifo_low_empty $fifo_high_empty $fifo_output] ""]
set fifo_idle [pin_net $fifo_flop Q]

for {set lane 0} {$lane < 4} {incr lane} {
    set flop $lane_flop($lane)
    set quiet   [gate nor2 [list A $swap($lane) B $work($lane)] drain_lane${lane}_no_swap_no_work $flop]
    set no_link [gate nor2 [list A $record($lane) B $link($lane)] drain_lane${lane}_no_record $flop]
    set idle    [gate mux2 [list S $quiet A1 $no_link] drain_lane${lane}_idle $flop]
    connect $lane_flop($lane) D $idle
}

set counted [gate nand2 [list A $fifo_low_empty B $fifo_high_empty] drain_fifo_counted $fifo_flop]
set idle    [gate nor2 [list A $counted B $fifo_output] drain_fifo_idle $fifo_flop]
connect $fifo_flop D $idle

# ---------------------------------------------------------------------------
# Window, DRAINED and its read
# ---------------------------------------------------------------------------
# Their registers take the clear of the nearest lane register of the clk
# domain, which the register file shares. The register file's own clear
# nets were left alone: routed again for a spare register, one took an
# access via on a reset flop's pin that overlapped the cell's own contact
# (sign-off drc, rule ct.1_b, R32).
proc domain_reset {point} {
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [$::block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match u_rcu.u_lane* $name]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lassign [centre $inst] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $iterm
            set best_distance $distance
        }
    }
    return [$best getNet]
}

set drained_flop [take_spare reset_flop [anchor [list $status_flop $lane_flop(0)]]]
lappend register_names [$drained_flop getName] u_regs.drained_q
connect $drained_flop RESET_B [domain_reset [centre $drained_flop]]
set drained [pin_net $drained_flop Q]
puts "drain_patch: u_regs.drained_q              reset_flop [$drained_flop getName]"

for {set bit 0} {$bit < 3} {incr bit} {
    set window_flop($bit) [take_spare reset_flop [anchor [list $enable $drained_flop]]]
    lappend register_names [$window_flop($bit) getName] "u_regs.drain_window_q\[$bit\]"
    connect $window_flop($bit) RESET_B [domain_reset [centre $window_flop($bit)]]
    set window($bit) [pin_net $window_flop($bit) Q]
    puts "drain_patch: u_regs.drain_window_q\[$bit\]     reset_flop [$window_flop($bit) getName]"
}

# The window counts up from 0 while the enable is clear and holds once bits
# 2 and 1 are set (at 6). Mux2 cells with A0 or A1 tied low serve as AND
# gates.
set not_full  [gate nand2 [list A $window(1) B $window(2)] drain_window_not_full]
set step_0    [gate xor2  [list A $window(0) B $not_full] drain_window_step_0]
set next_0    [gate mux2  [list S $enable A0 $step_0] drain_window_next_0 $window_flop(0)]
set carry_1   [gate nand2 [list A $window(0) B $not_full] drain_window_carry_1]
set step_1    [gate mux2  [list S $window(1) A0 $window(0) A1 $carry_1] drain_window_step_1]
set next_1    [gate mux2  [list S $enable A0 $step_1] drain_window_next_1 $window_flop(1)]
set not_both  [gate nand2 [list A $window(0) B $window(1)] drain_window_not_low]
set hold_2    [gate mux2  [list S $window(2) A0 $not_both] drain_window_clear_2]
set next_2    [gate nor2  [list A $enable B $hold_2] drain_window_next_2 $window_flop(2)]
connect $window_flop(0) D $next_0
connect $window_flop(1) D $next_1
connect $window_flop(2) D $next_2

# The idle terms are joined along the channel from the FIFO westward, and
# the window last.
set joined $fifo_idle
for {set lane 3} {$lane >= 0} {incr lane -1} {
    set joined [gate mux2 [list S $joined A1 $lane_idle($lane)] drain_idle_to_lane$lane $lane_flop($lane)]
}
set drained_next [gate mux2 [list S $not_full A0 $joined] drain_drained_next $drained_flop]
connect $drained_flop D $drained_next

# The STATUS read takes DRAINED at bit 1. The register's next state is
# NOT((A1 OR A2) AND B1) of one gate, whose B1 input starts its latest path.
# A2 is the OR of NOT(read in execute) and a term that is 1 at the STATUS
# index, so at that index the bit reads NOT B1 outside a read and 0 in one,
# whatever A1 holds. A1 is held low at the index, and A2 is built again
# beside the gate, with NOT DRAINED in place of the term there. The OR gate
# that drives A2 today also feeds other bits and stays as it is.
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "drain_patch: [$net getName] has no driver"
}

set status_gate [driver $status_next]
set status_or   [driver [pin_net $status_gate A2]]
set status_inv  [driver [pin_net $status_gate A1]]
if {[[$status_gate getMaster] getName] ne "sky130_fd_sc_hd__o21ai_1"
    || ![string match sky130_fd_sc_hd__or2_* [[$status_or getMaster] getName]]
    || ![string match sky130_fd_sc_hd__inv_* [[$status_inv getMaster] getName]]
    || [pin_net $status_or A] ne $not_read} {
    error "drain_patch: the STATUS bit's next-state gates are not as release 2.1 built them"
}
set keep_a1   [gate nor2  [list A [pin_net $status_inv A] B $status] drain_status_a1 $status_gate]
set not_shown [gate nand2 [list A $status B $drained] drain_status_not_shown $status_gate]
set term_n    [gate nand2 [list A $not_shown B [pin_net $status_or B]] drain_status_term_n $status_gate]
set keep_a2   [gate nand2 [list A $execute_read B $term_n] drain_status_a2 $status_gate]
connect $status_gate A1 $keep_a1
connect $status_gate A2 $keep_a2

foreach name $used_spares {
    set inst [$block findInst $name]
    if {![string match *sdf* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ---------------------------------------------------------------------------
# Checks of the edit
# ---------------------------------------------------------------------------
proc check_cells {step} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set place [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![info exists ::start_place($name)] || $::start_place($name) ne $place} {
            error "drain_patch: cell $name changed $step"
        }
    }
    if {[llength [$::block getInsts]] != [array size ::start_place]} {
        error "drain_patch: the cell count changed $step"
    }
}

check_cells "in the edit"

# ---------------------------------------------------------------------------
# Report of the edit
# ---------------------------------------------------------------------------
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} continue
    lappend changed $name
}
set report [open $reports/drain_patch.txt w]
puts $report "spares used: [llength $used_spares]"
foreach name $used_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-14s %-26s %8.2f %8.2f" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "registers: [expr {[llength $register_names] / 2}]"
foreach {spare name} $register_names {
    puts $report [format "  %-14s %s" $spare $name]
}
puts $report "nets with changed pins: [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  $name"
}
close $report
set report [open $reports/drain_registers.txt w]
foreach {spare name} $register_names {
    puts $report "$spare $name"
}
close $report
puts "drain_patch: [llength $used_spares] spares used, [llength $changed] nets to route again"

# Timing at the slow corner in both modes before the changed nets are routed
# in detail, from the global route's parasitics
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
estimate_parasitics -global_routing
set new_nets [get_nets [lsearch -all -inline $changed drain_*]]
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
    -through $new_nets > $reports/drain_patch_${mode}_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -through $new_nets > $reports/drain_patch_${mode}_hold.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $reports/drain_patch_${mode}_worst.rpt
puts [format "drain_patch: %s mode before the detailed route, setup %.3f ns at slow, hold %.3f ns at fast" \
    $mode [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_check_types -max_slew -max_capacitance -violators -corner slow > $reports/drain_patch_${mode}_electrical.rpt
set electrical [open $reports/drain_patch_${mode}_electrical.rpt r]
set violations [regexp -all -line {VIOLATED} [read $electrical]]
close $electrical
puts "drain_patch: $mode mode before the detailed route, $violations slew and capacitance violations at slow"
if {$mode eq "shift"} {
    exit
}

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
# Every other signal net is made special for the route, with a copy of its
# shapes as special wires, so that the router sees it only as an obstacle.
# The copies go once the route is done.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    hook_foreach_wire_shape shape [$net getWire] {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "drain_patch: net [$net getName] holds a block via"
            }
            set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            odb::dbSBox_create $swire $via $origin_x $origin_y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
    }
    $net setSpecial
    return $swire
}

# A spare's pins were free when the neighbours were routed, so wires may
# run over them. Nets with a shape within a micron of a used spare are
# left free to move.
set spare_boxes {}
set margin [ord::microns_to_dbu 1.0]
foreach name $used_spares {
    set box [[$block findInst $name] getBBox]
    lappend spare_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

proc near_spare {x_low y_low x_high y_high} {
    foreach box $::spare_boxes {
        lassign $box box_x_low box_y_low box_x_high box_y_high
        if {$x_low <= $box_x_high && $x_high >= $box_x_low && $y_low <= $box_y_high && $y_high >= $box_y_low} {
            return 1
        }
    }
    return 0
}

proc passes_spares {net} {
    set bounds [[$net getWire] getBBox]
    if {![near_spare [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]} {
        return 0
    }
    hook_foreach_wire_shape shape [$net getWire] {
        if {[near_spare [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            return 1
        }
    }
    return 0
}

set held {}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getName] in $changed} continue
    if {[passes_spares $net]} {
        lappend freed [$net getName]
        continue
    }
    lappend held $net [hold_net $net]
}
puts "drain_patch: [expr {[llength $held] / 2}] nets held, [llength $freed] near the spares left free"

lassign [split $routing_signal_layers -] bottom_layer top_layer
# No cell may be added, so antenna faults are cured by metal bridges alone.
hook_detailed_route_bridges -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_iterations -or_seed $droute_seed \
    -output_drc $reports/drain_route_drc.rpt -verbose 1
check_cells "in routing"

foreach {net swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
}

hook_check_route $reports/drain_route_check.rpt
if {[file size $reports/drain_route_check.rpt] > 0} {
    error "drain_patch: routing violations, see $reports/drain_route_check.rpt"
}

set violations [check_antennas -report_file $reports/drain_route_antennas.rpt]
puts "drain_patch: antenna violations $violations"
if {$violations > 0} {
    error "drain_patch: $violations antenna violations, which no diode may cure here"
}

save_stage
