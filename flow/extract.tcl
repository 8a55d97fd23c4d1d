# ---------------------------------------------------------------------------
# extract.tcl : parasitics of the routed partition at each corner
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_design.tcl]

set reports  $::env(FLOW_REPORTS)
set spef_dir $::env(FLOW_SPEF_DIR)
file mkdir $spef_dir

# One SPEF for each corner of the kit, each from its own RC rules
dict for {corner views} $kit_corners {
    extract_parasitics -ext_model_file [lindex $views 1]
    write_spef $spef_dir/${design_name}_$corner.spef
}

# ---------------------------------------------------------------------------
# Timing on the extracted wires
# ---------------------------------------------------------------------------
foreach corner $timing_corners {
    read_spef -corner $corner $spef_dir/${design_name}_$corner.spef
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/extract_setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -digits 3 > $reports/extract_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/extract_electrical.rpt
report_clock_skew -digits 3 > $reports/extract_skew.rpt
report_figures extract
