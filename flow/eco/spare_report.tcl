# ---------------------------------------------------------------------------
# spare_report.tcl : spare cells by kind, place and use
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. kit.tcl]
source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# A spare is free while every input is on a spare tie net and no output
# drives anything. A spare register on a scan chain is free while its data,
# set and clear pins are on spare tie nets and its output drives scan data
# pins alone: its clock and scan pins are the chain's.
proc is_free {inst} {
    if {[is_chain_spare $inst]} {
        return 1
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            return 0
        }
        if {[$iterm isInputSignal] && ![string match spare_tie_low_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Repair may put buffers and inverters on the chain
proc is_repeater {inst} {
    foreach pattern [concat $::kit_buffer_cells $::kit_inverter_cells] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc is_chain_spare {inst} {
    if {![string match ${::kit_scan_flop_prefix}* [[$inst getMaster] getName]]} {
        return 0
    }
    set loads 0
    set pending [list [[$inst findITerm Q] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {$load eq $inst || ![$iterm isInputSignal]} continue
            if {[is_repeater $load]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq $::kit_scan_data_pin} {
                incr loads
            } else {
                return 0
            }
        }
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin in [list CLK $::kit_scan_data_pin $::kit_scan_enable_pin]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_tie_* [$net getName]]} {
            return 0
        }
    }
    expr {$loads > 0}
}

# Places are tiles of 100 um of the die
set tile [ord::microns_to_dbu 100.0]
array set count {}
set kinds {}
set tiles {}
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $spare_name_pattern $name] || [string match spare_tie_* $name]} continue
    set kind [string map [list sky130_fd_sc_hd__ {}] [[$inst getMaster] getName]]
    lassign [$inst getLocation] x y
    set column [expr {$x / $tile}]
    set line   [expr {$y / $tile}]
    set place [format "x %3d-%3d y %3d-%3d" [expr {$column * 100}] [expr {$column * 100 + 100}] \
                   [expr {$line * 100}] [expr {$line * 100 + 100}]]
    set state [expr {[is_free $inst] ? "free" : "used"}]
    incr count($state,$kind)
    incr count($state,$place,$kind)
    if {$kind ni $kinds} { lappend kinds $kind }
    if {$place ni $tiles} { lappend tiles $place }
    lappend rows [format "%-10s %-12s %9.2f %9.2f  %s" $name $kind [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $state]
}
set kinds [lsort $kinds]
set tiles [lsort $tiles]

set report [open $::env(FLOW_OUTPUT) w]
puts $report "Spare cells of [$block getName] in $::env(FLOW_INPUT)"
puts $report ""
puts $report [format "%-12s %6s %6s" kind free used]
set total_free 0
set total_used 0
foreach kind $kinds {
    set free [expr {[info exists count(free,$kind)] ? $count(free,$kind) : 0}]
    set used [expr {[info exists count(used,$kind)] ? $count(used,$kind) : 0}]
    incr total_free $free
    incr total_used $used
    puts $report [format "%-12s %6d %6d" $kind $free $used]
}
puts $report [format "%-12s %6d %6d" total $total_free $total_used]
puts $report ""
puts $report "Free spares by place (um on the die)"
foreach place $tiles {
    set line {}
    foreach kind $kinds {
        if {[info exists count(free,$place,$kind)]} {
            lappend line "$count(free,$place,$kind) $kind"
        }
    }
    if {[llength $line]} {
        puts $report "  $place: [join $line {, }]"
    }
}
puts $report ""
puts $report "Every spare, with its lower left corner in um"
foreach row [lsort $rows] {
    puts $report "  $row"
}
close $report
puts "spare_report: $total_free free, $total_used used"
