# ---------------------------------------------------------------------------
# abstract.tcl : LEF abstract of the routed partition
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

read_db $::env(FLOW_INPUT)

# Every layer that the partition uses is closed over its whole outline, so
# the top crosses it on met5 alone and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUTPUT)
