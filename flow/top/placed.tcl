# ---------------------------------------------------------------------------
# placed.tcl : placed timing of the top at the slow corner
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/placed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/placed_electrical.rpt
report_design_area > $reports/placed_area.rpt

set summary [open $reports/placed_summary.txt w]
puts $summary [format "wns_ns          %.3f" [sta::worst_slack -max]]
puts $summary [format "tns_ns          %.3f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ns     %.3f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ns     %.3f" [sta::total_negative_slack -min]]
close $summary
puts [read [open $reports/placed_summary.txt]]

save_stage
