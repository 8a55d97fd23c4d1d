# ---------------------------------------------------------------------------
# timing_model.tcl : Liberty view of the partition at one corner
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# One corner alone in the session. With several loaded, every corner's
# model would take the slow clock-to-output and hide hold misses at the top.
set corner $::env(FLOW_CORNER)
lassign [dict get $kit_corners $corner] liberty
read_liberty $liberty
read_db $::env(FLOW_INPUT)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The model is written from the SDC without its driving cells, which would
# otherwise be counted into every arc, and without the mode's case analysis,
# so that the arcs of both modes stand in the one view.
set channel [open $::env(FLOW_SDC) r]
set lines [split [read $channel] "\n"]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*(set_driving_cell|set_case_analysis)\s}]
set model_sdc $::env(FLOW_REPORTS)/timing_model_$corner.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel

set clock_tree_built 1
read_sdc $model_sdc
read_spef $::env(FLOW_SPEF)

write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $::env(FLOW_OUTPUT)
