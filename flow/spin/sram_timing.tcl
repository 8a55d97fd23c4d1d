# ---------------------------------------------------------------------------
# sram_timing.tcl : worst slack at the SRAM pins and read capture
# ---------------------------------------------------------------------------
# Both levels flat, one corner a run (FLAT_CORNERS), with the mode's SDC.
# The figures are estimates, since the SRAM has a typical view only.

source [file join [file dirname [info script]] .. top flat_design.tcl]

set corner [lindex $timing_corners 0]
set macros [get_cells -hierarchical *u_macro]
if {[llength $macros] != 8} {
    fail "found [llength $macros] SRAM instances, not 8"
}
stop_if_failed

set input_pins {}
set output_pins {}
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro] {
        set name [get_property $pin name]
        if {[string match {dout0*} $name]} {
            lappend output_pins $pin
        } elseif {[regexp {^(addr0|din0|csb0|web0|wmask0)} $name]} {
            lappend input_pins $pin
        }
    }
}

# Worst path of each group: the checks at the macro's port 0 pins and the
# capture of its read data
set summary [open $reports/sram_timing_${mode}_$corner.txt w]
foreach {group from_pins to_pins} [list pins {} $input_pins capture $output_pins {}] {
    foreach {side check} {max setup min hold} {
        if {[llength $to_pins]} {
            set paths [find_timing_paths -to $to_pins -path_delay $side -group_path_count 1 -corner $corner]
        } else {
            set paths [find_timing_paths -from $from_pins -path_delay $side -group_path_count 1 -corner $corner]
        }
        if {![llength $paths]} {
            fail "no $check path for the SRAM $group at $corner"
            continue
        }
        set path [lindex $paths 0]
        set line [format "%-5s %-7s %-5s slack %8.3f ns  to %s" $corner $group $check [expr {[$path slack] * 1e9}] \
            [get_full_name [$path pin]]]
        puts $summary $line
        puts "sram_timing: $line"
    }
}
close $summary

if {[llength $failures]} {
    exit 1
}
exit 0
