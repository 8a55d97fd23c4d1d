# ---------------------------------------------------------------------------
# top_antennas.tcl : antenna faults that only the open checker finds
# ---------------------------------------------------------------------------
# The layout tool's own check passed a net into an SRAM pin whose met4 wire
# the open tools' checker, which sign-off runs, counts at 1,274 against 400.
# This stage runs that checker on the routed top, puts a diode beside each
# pin that it fails, routes those nets again and checks once more.

set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] .. top open_top.tcl]

set reports $::env(FLOW_REPORTS)
lassign [split $routing_signal_layers -] bottom_layer top_layer

# ---------------------------------------------------------------------------
# Open checker
# ---------------------------------------------------------------------------
# Returns {net instance pin} of each violated pin in the design as it
# stands, from a DEF read into a fresh session of the open tools.
proc open_check {tag} {
    set def $::reports/antennas_$tag.def
    set script $::reports/antennas_$tag.tcl
    set report $::reports/antennas_$tag.rpt
    write_def $def
    set channel [open $script w]
    foreach lef [concat $::kit_tech_lef $::kit_cell_lef $::env(FLOW_MACRO_LEFS)] {
        puts $channel "read_lef $lef"
    }
    puts $channel "read_def $def"
    puts $channel "check_antennas -report_file $report"
    close $channel
    exec openroad -no_init -no_splash -exit $script > $::reports/antennas_$tag.log 2>@1
    if {![file exists $report]} {
        error "top_antennas: the open checker wrote no report ($::reports/antennas_$tag.log)"
    }

    set faults {}
    set net ""
    set pin ""
    set channel [open $report r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) } $line -> instance pin_name]} {
            set pin [list $instance $pin_name]
        } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
            set fault [concat [list $net] $pin]
            if {$fault ni $faults} {
                lappend faults $fault
            }
        }
    }
    close $channel
    puts "top_antennas: $tag: [llength $faults] violated pins"
    return $faults
}

set faults [open_check before]

# ---------------------------------------------------------------------------
# Diodes
# ---------------------------------------------------------------------------
if {[llength $faults]} {
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
            $inst setPlacementStatus LOCKED
        }
    }

    set diode_master [$db findMaster $kit_diode_cell]
    set touched {}
    set index 0
    foreach fault $faults {
        lassign $fault net_name instance pin_name
        set net [$block findNet $net_name]
        set iterm [[$block findInst $instance] findITerm $pin_name]
        if {$net eq "NULL" || $iterm eq "NULL"} {
            error "top_antennas: no pin $instance/$pin_name on net $net_name"
        }
        lassign [$iterm getAvgXY] found x y
        set diode [odb::dbInst_create $block $diode_master "antenna_fix_$index"]
        foreach diode_pin [$diode getITerms] {
            if {[$diode_pin isInputSignal]} {
                $diode_pin connect $net
            }
        }
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        puts "top_antennas: diode antenna_fix_$index on $net_name at $instance/$pin_name"
        lappend touched $net
        incr index
    }

    set_placement_padding -masters $kit_tie_cell -left 1 -right 1
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_connect

    # The touched nets are routed again from their new pins.
    global_route -start_incremental
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_end_iter $droute_iterations -or_seed $droute_seed \
        -output_drc $reports/top_antennas_drc.rpt -verbose 1

    set left [open_check after]
    if {[llength $left]} {
        error "top_antennas: [llength $left] violated pins left: [lrange $left 0 3]"
    }
}

save_stage
