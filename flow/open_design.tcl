# ---------------------------------------------------------------------------
# open_design.tcl : libraries, stage input and constraints
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# Libraries: the slow corner up to placement. A stage that sets
# all_corners reads every corner of timing_corners instead.
if {[info exists all_corners] && $all_corners} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner [lindex [dict get $kit_corners $corner] 0]
    }
} else {
    read_liberty $kit_slow_lib
}

# Stage input: the synthesized netlist for the first stage, else the last database
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    read_verilog $::env(FLOW_INPUT)
    link_design $design_name
}

# Constraints and wire model. Behind the tree (clock_tree_built set by the
# stage) the SDC propagates the clock and takes port budgets from the
# registers' mean clock arrival.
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

# Slack at each corner and cell area, to the log and the stage's summary
proc report_figures {stage} {
    set figures {}
    if {[info exists ::all_corners] && $::all_corners} {
        foreach corner $::timing_corners {
            lappend figures wns_${corner}_ns  [sta::worst_slack -max -corner $corner]
            lappend figures hold_${corner}_ns [sta::worst_slack -min -corner $corner]
        }
    } else {
        lappend figures wns_ns [sta::worst_slack -max] hold_ns [sta::worst_slack -min]
    }
    lappend figures tns_ns      [sta::total_negative_slack -max]
    lappend figures hold_tns_ns [sta::total_negative_slack -min]
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set core [$::block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
    lappend figures cell_area_um2 $area utilization [expr {$area / $core_area}]

    set summary [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
    foreach {name value} $figures {
        puts $summary [format "%-16s %10.3f" $name $value]
        puts [format "%s: %-16s %10.3f" $stage $name $value]
    }
    close $summary
}
