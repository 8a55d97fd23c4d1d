# ---------------------------------------------------------------------------
# open_design.tcl : libraries, stage input and constraints
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# Libraries
read_liberty $kit_slow_lib

# Stage input: the synthesized netlist for the first stage, else the last database
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_verilog $::env(FLOW_INPUT)
    link_design $design_name
}

# Constraints and wire model
read_sdc $::env(FLOW_SDC)
source $kit_rc_script
set_dont_use $kit_dont_use

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
    if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
        write_def $::env(FLOW_DEF)
    }
}
