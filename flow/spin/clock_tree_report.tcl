# ---------------------------------------------------------------------------
# clock_tree_report.tcl : clk tree of a routed top at one corner
# ---------------------------------------------------------------------------

set all_corners 1
set clock_tree_built 1
source $::env(FLOW_OPEN)
set corner [lindex $timing_corners 0]
set output $::env(CLOCK_OUTPUT)

set spef [file join $::env(FLOW_SPEF_DIR) ${design_name}_$corner.spef]
if {![file isfile $spef]} {
    puts "clock_tree_report: FAIL missing $spef"
    exit 1
}
read_spef -corner $corner $spef

# Arrivals are read without the SDC's derates, as sign-off reports the
# insertion, so that both can be set side by side.
unset_timing_derate

# ---------------------------------------------------------------------------
# Cell roles
# ---------------------------------------------------------------------------
proc role {master} {
    set name [$master getName]
    if {[$master isBlock]} {
        return macro
    } elseif {[regexp {__diode} $name]} {
        return diode
    } elseif {[regexp {__(clkbuf|buf|clkdlybuf|dlygate|dlymetal)} $name]} {
        return buffer
    } elseif {[regexp {__(clkinv|inv)} $name]} {
        return inverter
    } elseif {[regexp {__s?dlclkp} $name]} {
        return gate
    } elseif {[regexp {__(s?df|s?edf|dl)} $name]} {
        return register
    }
    return logic
}

proc arrival {iterm} {
    set value [get_property [hook_sta_pin $iterm] arrival_max_rise]
    if {$value eq "" || $value < -1e6 || $value > 1e6} {
        return nan
    }
    return $value
}

proc slew {iterm} {
    set value [get_property [hook_sta_pin $iterm] slew_max]
    if {$value eq ""} {
        return nan
    }
    return $value
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

# ---------------------------------------------------------------------------
# Tree from the port
# ---------------------------------------------------------------------------
# Each entry of the queue is a net with the buffers and gates passed on
# the way from the port. A clock gate or any other logic cell counts as a
# stage, and the walk goes on through its output.
set clock_bterm [$block findBTerm clk]
if {$clock_bterm eq "NULL"} {
    puts "clock_tree_report: FAIL no clk port"
    exit 1
}
set tree  [open $output/tree_$corner.tsv w]
set queue [list [list [$clock_bterm getNet] 0 0]]
set cells 0
set sinks 0
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net buffers gates
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set kind [role [$inst getMaster]]
        switch $kind {
            diode {
                continue
            }
            macro - register {
                puts $tree [join [list sink $kind [pin_name $iterm] $buffers $gates [arrival $iterm] [slew $iterm]] \t]
                incr sinks
            }
            default {
                set next [output_iterm $inst]
                if {$next eq "NULL"} {
                    puts $tree [join [list sink $kind [pin_name $iterm] $buffers $gates [arrival $iterm] [slew $iterm]] \t]
                    incr sinks
                    continue
                }
                if {$kind eq "gate" || $kind eq "logic"} {
                    set below [list $buffers [expr {$gates + 1}]]
                } else {
                    set below [list [expr {$buffers + 1}] $gates]
                }
                puts $tree [join [list cell $kind [pin_name $iterm] $buffers $gates [arrival $iterm] [slew $iterm] \
                    [[$inst getMaster] getName] [slew $next]] \t]
                incr cells
                lappend queue [list [$next getNet] {*}$below]
            }
        }
    }
}
close $tree

# ---------------------------------------------------------------------------
# Trunk to each partition
# ---------------------------------------------------------------------------
# Found by tracing each partition's clock pin back through its drivers to
# the port, never by instance names. Every pin on the way is listed with
# its slew, the port's net first.
set trunk [open $output/trunk_$corner.tsv w]
foreach name $partition_names {
    set pin [[$block findInst $name] findITerm $partition_clock_pin]
    set path [list $pin]
    set net [$pin getNet]
    set stages 0
    set reached 0
    while {$net ne "NULL"} {
        if {[$net getBTerms] ne "" && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} {
            set reached 1
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                if {$input eq "NULL" || [role [$inst getMaster]] ne "gate" || [[$iterm getMTerm] getName] eq "CLK"} {
                    set input $iterm
                }
            }
        }
        set path [linsert $path 0 $input $driver]
        incr stages
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    set cells_on_path {}
    if {$reached} {
        set port [get_ports clk]
        puts $trunk [join [list pin $name clk [get_property $port slew_max] 0.0] \t]
    }
    foreach iterm $path {
        if {$iterm eq "NULL"} continue
        if {[$iterm isOutputSignal]} {
            lappend cells_on_path "[[$iterm getInst] getName]([role [[$iterm getInst] getMaster]])"
        }
        puts $trunk [join [list pin $name [pin_name $iterm] [slew $iterm] [arrival $iterm]] \t]
        if {[$iterm isOutputSignal]} {
            set driven [$iterm getNet]
            puts $trunk [join [list net $name [$driven getName] [get_property [get_nets [$driven getName]] capacitance]] \t]
        }
    }
    puts $trunk [join [list path $name $reached $stages [arrival $pin] [slew $pin] [join $cells_on_path " "]] \t]
    puts "clock_tree_report: $corner $name reached the port $reached, $stages stages, arrival [arrival $pin] ns"
}
close $trunk

# ---------------------------------------------------------------------------
# Levels and sink groups
# ---------------------------------------------------------------------------
# A cell's level is the count of buffers and gates ahead of it, the cells
# driven from the port being level 0. A sink joins the first group whose
# pattern its pin matches.
set sink_groups {
    partition_pins     {u_part*/clk}
    sram_clocks        {*.u_macro/clk*}
    sram_pin_registers {u_rcu.u_lane*.u_bank_*}
    rangers            {u_rcu.u_lane*.u_ranger.*}
    context_lanes      {u_rcu.u_lane*}
    apb_end            {u_apb.* u_regs.*}
    waveform           {u_wave.*}
    other              {*}
}

proc add {name value} {
    upvar 1 table table
    if {$value eq "nan"} return
    dict lappend table $name $value
}

proc statistics {values} {
    if {![llength $values]} {
        return [list 0 nan nan nan]
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set levels {}
set groups {}
set channel [open $output/tree_$corner.tsv r]
foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign [split $line \t] entry kind name buffers gates at pin_slew
    set depth [expr {$buffers + $gates}]
    if {$entry eq "cell"} {
        dict lappend levels $depth [list $at $kind]
        continue
    }
    foreach {group patterns} $sink_groups {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {$matched} break
    }
    dict lappend groups $group [list $depth $gates $at $name]
}
close $channel

set summary [open $output/clock_tree_$corner.txt w]
puts $summary "clk tree of [file tail [file dirname $::env(FLOW_INPUT)]] at the $corner corner, arrivals without derates (ns)"
puts $summary ""
puts $summary [format "%-6s %6s %6s %6s %9s %9s" level cells bufs gates mean max]
foreach depth [lsort -integer [dict keys $levels]] {
    set times {}
    set counts {buffer 0 inverter 0 gate 0 logic 0}
    foreach item [dict get $levels $depth] {
        lassign $item at kind
        if {$at ne "nan"} {
            lappend times $at
        }
        dict incr counts $kind
    }
    lassign [statistics $times] count mean low high
    puts $summary [format "%-6d %6d %6d %6d %9.3f %9.3f" $depth [llength [dict get $levels $depth]] \
        [expr {[dict get $counts buffer] + [dict get $counts inverter]}] \
        [expr {[dict get $counts gate] + [dict get $counts logic]}] $mean $high]
}

puts $summary ""
puts $summary [format "%-20s %6s %6s %6s %6s %9s %9s %9s  %s" group sinks gated depth_lo depth_hi mean min max latest]
foreach {group patterns} $sink_groups {
    if {![dict exists $groups $group]} {
        puts $summary [format "%-20s %6d" $group 0]
        continue
    }
    set depths {}
    set times {}
    set gated 0
    set latest ""
    set latest_at -1e9
    foreach item [dict get $groups $group] {
        lassign $item depth gates at name
        lappend depths $depth
        if {$gates} {
            incr gated
        }
        if {$at ne "nan"} {
            lappend times $at
            if {$at > $latest_at} {
                set latest_at $at
                set latest $name
            }
        }
    }
    lassign [statistics $times] count mean low high
    puts $summary [format "%-20s %6d %6d %6d %6d %9.3f %9.3f %9.3f  %s" $group [llength $depths] $gated \
        [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $mean $low $high $latest]
}
close $summary

puts "clock_tree_report: $corner $cells tree cells, $sinks sinks"
exit 0
