# ---------------------------------------------------------------------------
# repair_timing.tcl : port buffers, electrical and setup repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
estimate_parasitics -placement

# Port buffers, then slew, load and fanout, then setup
buffer_ports

# Setup repair takes out buffers that it finds in its way, port buffers
# too (depth_ready lost its own once). The net between each port and its
# buffer is kept, so the buffer can be sized but stays.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        continue
    }
    set master [[[lindex [$net getITerms] 0] getInst] getMaster]
    if {[string match *__buf_* [$master getName]]} {
        set_dont_touch [$net getName]
    }
}

# ---------------------------------------------------------------------------
# Repeaters of the clk chains' ends
# ---------------------------------------------------------------------------
# The chains leave u_part3 on its east edge and end on the west edge, 3 mm
# away, across partitions that leave only met5 to the top. A repeater stands
# in the east side band and in each channel between partitions, level with
# the pin, so that the net runs straight along met5 rather than through the
# context channel, wherever the repair would take it.
set part_boxes [lsort -integer -index 0 [lmap name $partition_names {
    set box [[find_inst $name] getBBox]
    list [$box xMin] [$box xMax]
}]]
set repeater_xs [list [expr {([lindex $part_boxes end 1] + [[$block getCoreArea] xMax]) / 2}]]
for {set column [expr {[llength $part_boxes] - 1}]} {$column > 0} {incr column -1} {
    lappend repeater_xs [expr {([lindex $part_boxes $column-1 1] + [lindex $part_boxes $column 0]) / 2}]
}

set last_part [find_inst [lindex $partition_names end]]
foreach iterm [$last_part getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match $test_output_pins $pin] || [$iterm getNet] eq "NULL"} {
        continue
    }
    regexp {\[(\d+)\]} $pin found bit
    set pin_y [lindex [$iterm getAvgXY] 2]
    set net_name [[$iterm getNet] getName]

    # Each buffer goes in between the last one and the loads, so they are
    # inserted east to west. The chain is kept from the repair once it stands.
    set repeaters {}
    for {set index 0} {$index < [llength $repeater_xs]} {incr index} {
        lappend repeaters [insert_buffer -net $net_name -buffer_cell $test_output_buffer \
            -location [list [um [lindex $repeater_xs $index]] [um $pin_y]] \
            -buffer_name test_out_${bit}_$index -net_name test_out_${bit}_${index}_net]
    }
    foreach repeater $repeaters {
        set_dont_touch $repeater
    }
}

repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# Legalize the new and resized cells. Legalizing stretches some nets past
# the slew limit, so slew is repaired once more on the legal placement.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

save_stage
