# ---------------------------------------------------------------------------
# metal_patch.tcl : full-scale breakpoint rise on spare cells
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. open_design.tcl]

set reports $::env(FLOW_REPORTS)
set db [ord::get_db]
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

# The global router follows the edits from here.
global_route -start_incremental -allow_congestion

# ---------------------------------------------------------------------------
# Edit helpers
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
        error "metal_patch: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "metal_patch: [$inst getName]/$pin is open"
    }
    return $net
}

# A spare must still have every input on a spare tie net and no output in
# use. Its inputs that the change leaves tied stay on their tie net.
set used_spares {}
proc spare {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "metal_patch: no spare $name"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "metal_patch: spare $name drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ![string match spare_tie_low_* [$net getName]]} {
            error "metal_patch: spare $name input [[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
    lappend ::used_spares $name
    $inst setDoNotTouch 0
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "metal_patch: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "metal_patch: net $name exists"
    }
    return $net
}

# gate SPARE {PIN NET ...} OUTPUT_PIN NEW_NET
proc gate {name inputs output net_name} {
    set inst [spare $name]
    foreach {pin net} $inputs {
        connect $inst $pin $net
    }
    set net [new_net $net_name]
    connect $inst $output $net
    return $net
}

# ---------------------------------------------------------------------------
# Full-scale detect
# ---------------------------------------------------------------------------
# R >= 64 x 4094 holds when rate_ahead_q[17:7] are all ones. The first
# gates stand beside the rate registers, whose nets also start the
# threshold compares: a mux with A0 tied low and a full adder with CIN
# tied low serve as two-input ANDs there. The rest combines near the new
# register. Bit 12 is taken inverted from a buffer of its own tree, since
# its register's net starts the compares' worst path.
for {set bit 7} {$bit <= 17} {incr bit} {
    set rate($bit) [pin_net [register "u_lookup.rate_ahead_q\[$bit\]"] Q]
}
set rate_12_inverted [pin_net [$block findInst rebuffer3767] X]

# The buffer must carry bit 12 through an odd count of inverters.
set net $rate_12_inverted
set inversions 0
while {$net ne $rate(12)} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set master [[$driver getMaster] getName]
    if {[string match *__inv_* $master]} {
        incr inversions
    } elseif {![string match *__buf_* $master]} {
        error "metal_patch: $master on the path of rate bit 12"
    }
    set net [pin_net $driver A]
}
if {$inversions % 2 != 1} {
    error "metal_patch: rebuffer3767 carries bit 12 uninverted"
}

set and_7_10  [gate spare_116 [list S $rate(10) A1 $rate(7)]        X    metal_full_7_10]
set and_8_17  [gate spare_78  [list A $rate(17) B $rate(8)]         COUT metal_full_8_17]
set and_13_16 [gate spare_76  [list S $rate(13) A1 $rate(16)]       X    metal_full_13_16]
set and_9_14  [gate spare_96  [list S $rate(14) A1 $rate(9)]        X    metal_full_9_14]
set and_11_15 [gate spare_148 [list A $rate(11) B $rate(15)]        COUT metal_full_11_15]
set nand_east [gate spare_172 [list A $and_8_17 B $and_13_16]       Y    metal_full_nand_east]
set nand_west [gate spare_173 [list A $and_9_14 B $and_11_15]       Y    metal_full_nand_west]
set and_rest  [gate spare_175 [list A $nand_east B $nand_west]      Y    metal_full_rest]
set not_most  [gate spare_193 [list A $and_rest B $and_7_10]        Y    metal_full_most_n]
set full      [gate spare_195 [list A $not_most B $rate_12_inverted] Y   metal_full]

# ---------------------------------------------------------------------------
# Full-scale register
# ---------------------------------------------------------------------------
# The spare flop takes clock, reset and scan enable from above_q[2] beside
# it, and enters the scan chain just ahead of that register.
set neighbour [register "u_lookup.above_q\[2\]"]
set full_flop [spare spare_179]
foreach pin {CLK RESET_B SCE} {
    connect $full_flop $pin [pin_net $neighbour $pin]
}
connect $full_flop SCD [pin_net $neighbour SCD]
connect $full_flop D $full
set full_q [new_net metal_full_q]
connect $full_flop Q $full_q
connect $neighbour SCD $full_q

# ---------------------------------------------------------------------------
# Step select
# ---------------------------------------------------------------------------
# Each rise_q's readers in the write stage move to a mux that gives above_q
# at full scale and rise_q otherwise; scan inputs stay on the register.
# above_q's nets start the entry-in-force paths, and 150 um of wire on one
# cost it 0.6 ns, so each mux takes above_q within about 40 um of its
# register. Five muxes stand that near. Entries 1 and 5 take above_q
# through an XOR with one input tied low, used as a buffer beside the
# register, to a mux further away.
proc step_select {entry mux {buffer ""}} {
    set rise_flop [register "u_lookup.rise_q\[$entry\]"]
    set rise_net [pin_net $rise_flop Q]
    set above_net [pin_net [register "u_lookup.above_q\[$entry\]"] Q]
    set readers {}
    foreach iterm [$rise_net getITerms] {
        if {[$iterm getInst] eq $rise_flop || [[$iterm getMTerm] getName] eq "SCD"} continue
        lappend readers $iterm
    }
    if {$buffer ne ""} {
        set above_net [gate $buffer [list B $above_net] X metal_step_above_$entry]
    }
    set step_net [gate $mux [list S $::full_q A0 $rise_net A1 $above_net] X metal_step_up_$entry]
    foreach iterm $readers {
        $iterm disconnect
        $iterm connect $step_net
    }
    puts "metal_patch: entry $entry, [llength $readers] readers of rise_q on $mux"
}

step_select 2 spare_196
step_select 3 spare_176
step_select 4 spare_156
step_select 6 spare_166
step_select 7 spare_186
step_select 1 spare_136 spare_177
step_select 5 spare_146 spare_187

# The used spares stay kept from repair, as the flow left them.
foreach name $used_spares {
    if {![string match *sdf* [[[$block findInst $name] getMaster] getName]]} {
        [$block findInst $name] setDoNotTouch 1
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
            error "metal_patch: cell $name changed $step"
        }
    }
    if {[llength [$::block getInsts]] != [array size ::start_place]} {
        error "metal_patch: the cell count changed $step"
    }
}

check_cells "in the edit"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------
set changed {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[info exists start_pins($name)] && $start_pins($name) eq [net_pins $net]} continue
    lappend changed $name
}
set report [open $reports/metal_patch.txt w]
puts $report "spares used: [llength $used_spares]"
foreach name $used_spares {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $report [format "  %-10s %-26s %8.2f %8.2f" $name [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts $report "nets with changed pins: [llength $changed]"
foreach name [lsort $changed] {
    puts $report "  $name"
}
close $report
puts "metal_patch: [llength $used_spares] spares used, [llength $changed] nets to route again"

foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# The router would otherwise redraw hundreds of neighbours of the changed
# nets (847 in a first run). Every other signal net is made special for
# the route, with a copy of its shapes as special wires, so that the
# router sees it only as an obstacle. Its own wires are not touched, and
# the copies go once the route is done.
proc hold_net {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    hook_foreach_wire_shape shape [$net getWire] {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                error "metal_patch: net [$net getName] holds a block via"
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
puts "metal_patch: [expr {[llength $held] / 2}] nets held, [llength $freed] near the spares left free"

lassign [split $routing_signal_layers -] bottom_layer top_layer
# No cell may be added, so antenna faults are cured by metal bridges alone.
hook_detailed_route_bridges -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $droute_iterations -or_seed $droute_seed \
    -output_drc $reports/metal_route_drc.rpt -verbose 1
check_cells "in routing"

foreach {net swire} $held {
    odb::dbSWire_destroy $swire
    $net clearSpecial
}

# The route's own count includes the copies, so the restored wiring is
# checked again.
hook_check_route $reports/metal_route_check.rpt
if {[file size $reports/metal_route_check.rpt] > 0} {
    error "metal_patch: routing violations, see $reports/metal_route_check.rpt"
}

set violations [check_antennas -report_file $reports/metal_route_antennas.rpt]
puts "metal_patch: antenna violations $violations"
if {$violations > 0} {
    error "metal_patch: $violations antenna violations, which no diode may cure here"
}

save_stage
