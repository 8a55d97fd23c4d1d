# ---------------------------------------------------------------------------
# part_lef.tcl : partition LEF with gate areas on every layer
# ---------------------------------------------------------------------------
# Usage: tclsh flow/top/part_lef.tcl INPUT_LEF OUTPUT_LEF
#
# The partition's abstract states each input's gate area at the layer where
# its wire meets the gate inside, met3 for most pins. The top's router then
# sets no gate against a met2 wire at the pin, while sign-off, which reads
# the layout flat, does, and two long met2 wires into partition inputs broke
# the antenna rule in the GDS. This copy states the gate areas without a
# layer, so that the router counts them on every layer and repairs.

lassign $argv input output

set channel [open $input r]
set lef [read $channel]
close $channel

set changed [regsub -all -line {^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;} $lef {\1 ;} lef]
if {$changed == 0} {
    error "part_lef: no layer-bound gate area in $input"
}

set channel [open $output w]
puts -nonewline $channel $lef
close $channel
puts "part_lef: $changed gate areas stated on every layer"
