# ---------------------------------------------------------------------------
# extract.tcl : parasitics of the routed top at each corner
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] open_top.tcl]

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
# The partitions are timed by their views here; flat timing reads them
# whole.
foreach corner $timing_corners {
    read_spef -corner $corner $spef_dir/${design_name}_$corner.spef
}
report_parasitic_annotation -report_unannotated > $reports/extract_annotation.rpt

report_stage extract
report_clock_skew -digits 3 > $reports/extract_skew.rpt
report_figures extract
