# ---------------------------------------------------------------------------
# check_clock_gates.tcl : every clock gate's test enable on scan_en
# ---------------------------------------------------------------------------

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
source $::env(FLOW_SETTINGS)
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

# A gate's SCE must be driven from the scan enable port through buffers
# and an even number of inverters, which repair puts on the net. Synthesis
# would tie an inferred gate's SCE low, and shift would then miss every
# register behind it.
proc cell_kind {master} {
    foreach pattern $::kit_buffer_cells {
        if {[string match $pattern $master]} {
            return buffer
        }
    }
    foreach pattern $::kit_inverter_cells {
        if {[string match $pattern $master]} {
            return inverter
        }
    }
    return other
}

proc enable_source {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [expr {$parity ? "inverted port [$bterm getName]" : "port [$bterm getName]"}]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return "no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set kind [cell_kind $master]
        if {$kind eq "other"} {
            return "cell [$inst getName] ($master)"
        }
        if {$kind eq "inverter"} {
            set parity [expr {!$parity}]
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
            }
        }
    }
    return "a chain of more than 64 buffers"
}

set gate_pattern sky130_fd_sc_hd__sdlclkp_*
set test_pin     SCE

set gates 0
set faults {}
foreach inst [$block getInsts] {
    if {![string match $gate_pattern [[$inst getMaster] getName]]} {
        continue
    }
    incr gates
    set iterm [$inst findITerm $test_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]: $test_pin open"
        continue
    }
    set source [enable_source [$iterm getNet]]
    if {$source ne "port $scan_enable_port"} {
        lappend faults "[$inst getName]: $test_pin from $source"
    }
}

if {!$gates} {
    puts "FAIL   clock_gates              no clock gate found"
    exit 1
}
foreach fault $faults {
    puts "check_clock_gates: $fault"
}
if {[llength $faults]} {
    puts [format "FAIL   clock_gates              %d of %d gates with the test enable off %s" \
        [llength $faults] $gates $scan_enable_port]
    exit 1
}
puts [format "PASS   clock_gates              %d gates, every test enable on %s" $gates $scan_enable_port]
