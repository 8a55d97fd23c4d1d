# ---------------------------------------------------------------------------
# mode_sdc.tcl : stand-alone SDC of one mode of the partition
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# Every corner of the views, each on its own parasitics. The port budgets
# then count from the register nearest the mean clock arrival at all three.
set view_corners [dict keys $kit_corners]
define_corners {*}$view_corners
foreach corner $view_corners {
    read_liberty -corner $corner [lindex [dict get $kit_corners $corner] 0]
}
read_db $::env(FLOW_INPUT)
foreach corner $view_corners {
    read_spef -corner $corner $::env(FLOW_SPEF_ROOT)_$corner.spef
}

set clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Reference pins of the port budgets
foreach clock [all_clocks] {
    set name [get_name $clock]
    lassign [at_mean_arrival $name] - - - pin
    set means [lmap corner $view_corners {format %.3f [mean_clock_arrival $name $corner]}]
    puts "mode_sdc: $::env(FLOW_MODE) $name delays count from [get_full_name $pin],\
          mean arrival $means ns at $view_corners"
}

# ---------------------------------------------------------------------------
# Stand-alone SDC
# ---------------------------------------------------------------------------
# write_sdc names the slow library in every set_driving_cell, and a session
# of another corner does not load it. The name is dropped, so that each
# session takes the cell from its own corner's library.
set output $::env(FLOW_OUTPUT)
write_sdc $output.written
set channel [open $output.written r]
set text [read $channel]
close $channel
file delete $output.written
set dropped [regsub -all -line {^set_driving_cell -library \S+ } $text {set_driving_cell } text]

set channel [open $output w]
puts $channel "# [file tail $output] : hand-off constraints of mode $::env(FLOW_MODE)"
puts $channel "# Written by flow/mode_sdc.tcl from $::env(FLOW_SDC) on the final database."
puts -nonewline $channel $text
close $channel
puts "mode_sdc: $::env(FLOW_MODE) written to $output, library dropped from $dropped driving cells"
