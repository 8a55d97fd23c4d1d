# ---------------------------------------------------------------------------
# open_top.tcl : top libraries, macro views, stage input and SDC
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
set_thread_count $::env(FLOW_THREADS)

# Libraries: the kit's slow corner, then the SRAM and partition views. A
# stage that sets all_corners reads every corner of timing_corners, each
# with its own macro views.
proc macro_libs {corner} {
    switch $corner {
        slow    { return $::env(FLOW_MACRO_LIBS) }
        fast    { return $::env(FLOW_FAST_MACRO_LIBS) }
        typical { return $::env(FLOW_TYPICAL_MACRO_LIBS) }
    }
    error "open_top: no macro views for corner $corner"
}

if {[info exists all_corners] && $all_corners} {
    define_corners {*}$timing_corners
    foreach corner $timing_corners {
        read_liberty -corner $corner [lindex [dict get $kit_corners $corner] 0]
        foreach lib [macro_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    read_liberty $kit_slow_lib
    foreach lib [macro_libs slow] {
        read_liberty $lib
    }
}

# Stage input: the synthesized netlist for the first stage, else the last database
if {[file extension $::env(FLOW_INPUT)] eq ".odb"} {
    read_db $::env(FLOW_INPUT)
} else {
    read_lef $kit_tech_lef
    read_lef $kit_cell_lef
    foreach lef $::env(FLOW_MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(FLOW_INPUT)
    link_design $design_name
}

# Constraints and wire model. A stage may name its own SDC in stage_sdc.
if {![info exists stage_sdc]} {
    set stage_sdc $::env(FLOW_SDC)
}
read_sdc $stage_sdc
source $kit_rc_script
set_dont_use $kit_dont_use

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
    if {[info exists ::env(FLOW_DEF)] && $::env(FLOW_DEF) ne ""} {
        write_def $::env(FLOW_DEF)
    }
}

# Slack at each corner, cell area and utilization, to the log and the
# stage's summary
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
        if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lappend figures cell_area_um2 $area

    set summary [open $::env(FLOW_REPORTS)/${stage}_summary.txt w]
    foreach {name value} $figures {
        puts $summary [format "%-16s %12.3f" $name $value]
        puts [format "%s: %-16s %12.3f" $stage $name $value]
    }
    close $summary
}

# Setup, hold and electrical reports of a stage
proc report_stage {stage} {
    set reports $::env(FLOW_REPORTS)
    report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 3 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

# Instances whose names match a pattern, in name order
proc find_insts {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The one instance of a pattern
proc find_inst {pattern} {
    set found [find_insts $pattern]
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern, expected one"
    }
    lindex $found 0
}
