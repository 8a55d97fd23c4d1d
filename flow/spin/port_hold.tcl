# ---------------------------------------------------------------------------
# port_hold.tcl : clk input hold, top alone against both levels
# ---------------------------------------------------------------------------

# The top alone and the flat timing of both levels count the clk ports'
# min delays from different registers, which the SDC's helper names
# nearest the mean clock arrival. The run measures what that moves at the
# inputs that the tree stage repairs with cts_port_hold_margin in hand.

set view   $::env(PORT_HOLD_VIEW)
set output $::env(PORT_HOLD_OUTPUT)
file mkdir $output

# Both levels open exactly as the flat timing opens them, with the SDC
# read before the parasitics. The top alone reads its parasitics first,
# as sign-off does.
if {$view eq "flat"} {
    source [file join [file dirname [info script]] .. top flat_design.tcl]
} else {
    set flow_dir [file dirname [file dirname [file normalize [info script]]]]
    source $flow_dir/kit.tcl
    source $::env(FLOW_SETTINGS)
    set_thread_count $::env(FLOW_THREADS)
    set timing_corners $::env(FLAT_CORNERS)
    set failures {}
    proc fail {message} {
        lappend ::failures $message
        puts "FAIL $message"
    }

    set corner [lindex $timing_corners 0]
    read_liberty [lindex [dict get $kit_corners $corner] 0]
    foreach lib $::env(PORT_HOLD_MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(PORT_HOLD_TOP_DB)
    read_spef $::env(FLAT_TOP_SPEF_ROOT)_$corner.spef
    set clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
}

proc finish {} {
    if {[llength $::failures]} {
        puts "port_hold: FAIL, [llength $::failures] failures"
        exit 1
    }
    exit 0
}

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
# The tree stage keeps the margin at the front-end, depth stream and
# waveform inputs. The scan inputs, which reach the scan data pins in this
# mode too, are measured beside them without it.
proc filter_ports {ports pattern} {
    lmap port $ports { if {![string match $pattern [get_full_name $port]]} continue; set port }
}
set groups [list \
    front_end $front_end_inputs margin \
    depth     $depth_inputs     margin \
    waveform  $wave_inputs      margin \
    scan_in   [filter_ports $clk_test_inputs {scan_in*}] none]
set groups [lmap {name ports kind} $groups {
    list $name [lsort -unique [lmap port $ports { get_full_name $port }]] $kind
}]

# ---------------------------------------------------------------------------
# Register the SDC counts from
# ---------------------------------------------------------------------------
# The SDC leaves the helper's words in clk_outside: -clock clk
# -reference_pin PIN.
if {![info exists ::clk_outside] || [lsearch $::clk_outside -reference_pin] < 0} {
    fail "the SDC left no reference pin for the clk ports"
    finish
}
set own_reference [lindex $::clk_outside [expr {[lsearch $::clk_outside -reference_pin] + 1}]]
set own_name [get_full_name $own_reference]

# The helper ranks the registers over every loaded corner, so a session
# with the flat timing's corners only names its register and keeps the
# worst slack of each group at each corner, which the one-corner sessions
# must reproduce.
if {[llength $timing_corners] > 1} {
    set channel [open $output/flat_reference.txt w]
    puts $channel [list reference $own_name]
    foreach corner $timing_corners {
        foreach group $groups {
            set paths [find_timing_paths -from [get_ports [lindex $group 1]] -path_delay min \
                -group_path_count 1 -corner $corner]
            if {[llength $paths]} {
                puts $channel [list worst $corner [lindex $group 0] [get_property [lindex $paths 0] slack]]
            }
        }
    }
    close $channel
    puts "port_hold: the flat timing ($timing_corners loaded) counts the clk ports from $own_name"
    finish
}
set corner [lindex $timing_corners 0]

# Worst hold slack from each port, and the worst path of each group
proc measure {} {
    set slacks {}
    set worst {}
    foreach group $::groups {
        lassign $group name ports
        foreach port $ports {
            set paths [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 1]
            if {![llength $paths]} continue
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            dict set slacks $port $slack
            if {![dict exists $worst $name] || $slack < [dict get $worst $name slack]} {
                set clock_pin [get_property $path endpoint_clock_pin]
                dict set worst $name [dict create port $port slack $slack \
                    endpoint [get_full_name [get_property $path endpoint]] \
                    capture [get_property $clock_pin arrival_max_rise] \
                    required [get_property $path required]]
            }
        }
    }
    return [list $slacks $worst]
}

# Each group's worst path goes to a report, from which the pessimism
# credit is read.
proc report_worst {worst} {
    set found {}
    dict for {name details} $worst {
        set report $::output/${::view}_${::corner}_$name.rpt
        report_checks -from [get_ports [dict get $details port]] -to [get_pins [dict get $details endpoint]] \
            -path_delay min -format full_clock_expanded -digits 3 > $report
        set channel [open $report r]
        set text [read $channel]
        close $channel
        if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $text -> crpr]} {
            fail "no pessimism line in $report"
            continue
        }
        dict set worst $name crpr $crpr
    }
    return $worst
}

proc early {pin_name} {
    get_property [get_pins $pin_name] arrival_min_rise
}

# ---------------------------------------------------------------------------
# Top alone
# ---------------------------------------------------------------------------
if {$view eq "top"} {
    lassign [measure] slacks worst
    set worst [report_worst $worst]
    set channel [open $output/top_$corner.txt w]
    puts $channel [list reference $own_name [early $own_name] [mean_clock_arrival clk]]
    dict for {name details} $worst {
        puts $channel [list worst $name $details]
    }
    dict for {port slack} $slacks {
        puts $channel [list port $port $slack]
    }
    close $channel
    puts [format "port_hold: top alone at %s counts from %s, early clock %.3f ns" $corner $own_name [early $own_name]]
    finish
}

# ---------------------------------------------------------------------------
# Both levels
# ---------------------------------------------------------------------------
# The inputs are timed again from the flat timing's register, whose min
# delay replaces the one that this one-corner session named.
foreach file [list flat_reference.txt top_$corner.txt] {
    if {![file isfile $output/$file]} {
        fail "missing $output/$file"
    }
}
stop_if_failed
set flat_worst_own {}
set channel [open $output/flat_reference.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
    switch [lindex $line 0] {
        reference { set flat_name [lindex $line 1] }
        worst     { dict set flat_worst_own [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        default   { fail "line not understood in flat_reference.txt: $line" }
    }
}
close $channel
set top_slacks {}
set top_worst {}
set channel [open $output/top_$corner.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
    switch [lindex $line 0] {
        reference { lassign $line - top_name top_early_alone top_mean }
        worst     { dict set top_worst [lindex $line 1] [lindex $line 2] }
        port      { dict set top_slacks [lindex $line 1] [lindex $line 2] }
        default   { fail "line not understood in top_$corner.txt: $line" }
    }
}
close $channel
if {![info exists flat_name] || ![info exists top_name] || [llength [get_pins -quiet $flat_name]] != 1 || [llength [get_pins -quiet $top_name]] != 1} {
    fail "reference registers missing or not found in $output"
}
stop_if_failed

set flat_early [early $flat_name]
foreach group $groups {
    set_input_delay -clock clk -reference_pin [get_pins $flat_name] -min 0.0 [get_ports [lindex $group 1]]
}
lassign [measure] flat_slacks flat_worst
set flat_worst [report_worst $flat_worst]
stop_if_failed

# The flat timing's own session must give the same worst slacks.
foreach group $groups {
    set name [lindex $group 0]
    if {![dict exists $flat_worst $name]} continue
    if {![dict exists $flat_worst_own $corner $name]} {
        fail "no slack of the $name inputs at $corner from the flat timing's session"
        continue
    }
    set own [dict get $flat_worst_own $corner $name]
    if {abs($own - [dict get $flat_worst $name slack]) > 0.0005} {
        fail [format "%s inputs: %.3f ns here, %.3f ns in the flat timing's session" \
            $name [dict get $flat_worst $name slack] $own]
    }
}

# Setup from the same inputs, with the SDC's max delays
set setup {}
foreach group $groups {
    set paths [find_timing_paths -from [get_ports [lindex $group 1]] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        fail "no setup path from the [lindex $group 0] inputs"
        continue
    }
    dict set setup [lindex $group 0] [get_property [lindex $paths 0] slack]
}

# Offset of each port: its slack at the top alone less its slack in both
# levels. The clock difference is the top's register in its own session
# against the flat timing's register in this one, and the rest comes from
# the capture side (the partition's view against its netlist, the tap's
# load).
set clock_difference [expr {$top_early_alone - $flat_early}]
set margin $cts_port_hold_margin
set ports_table [open $output/ports_$corner.txt w]
puts $ports_table [format "%-10s %-20s %9s %9s %9s" group port top flat offset]
set rows {}
set largest ""
foreach group $groups {
    lassign $group name ports kind
    set offsets {}
    foreach port $ports {
        set in_top  [dict exists $top_slacks $port]
        set in_flat [dict exists $flat_slacks $port]
        if {$in_top != $in_flat} {
            fail "$port has a hold path in one view only (top $in_top, flat $in_flat)"
            continue
        }
        if {!$in_top} continue
        set offset [expr {[dict get $top_slacks $port] - [dict get $flat_slacks $port]}]
        lappend offsets $offset
        puts $ports_table [format "%-10s %-20s %9.3f %9.3f %9.3f" $name $port \
            [dict get $top_slacks $port] [dict get $flat_slacks $port] $offset]
    }
    if {![llength $offsets]} {
        if {$kind eq "margin"} {
            fail "no timed hold path from the $name inputs"
        }
        continue
    }
    set high [tcl::mathfunc::max {*}$offsets]
    set low  [tcl::mathfunc::min {*}$offsets]
    if {$kind eq "margin" && ($largest eq "" || $high > $largest)} {
        set largest $high
    }
    lappend rows [list $name $kind [llength $offsets] [llength $ports] $low $high \
        [dict get $top_worst $name] [dict get $flat_worst $name]]
}
close $ports_table
stop_if_failed

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
set summary [open $output/port_hold_$corner.txt w]
proc line {text} {
    puts $::summary $text
    puts "port_hold: $text"
}
proc ns {value} {
    string map {-0.000 0.000} [format %.3f $value]
}
line "corner $corner, mode $mode"
line [format "  %-36s %-60s %s" register name "early clock (ns)"]
line [format "  %-36s %-60s %s" "flat timing's" $flat_name [ns $flat_early]]
line [format "  %-36s %-60s %s" "this session's own ($corner alone)" $own_name [ns [early $own_name]]]
line [format "  %-36s %-60s %s (%s in both levels)" "top's own (top alone)" $top_name \
    [ns $top_early_alone] [ns [early $top_name]]]
line [format "  mean clock arrival %s ns at the top alone, %s ns in both levels" [ns $top_mean] [ns [mean_clock_arrival clk]]]
line [format "  clock arrival difference %s ns" [ns $clock_difference]]
line ""
line "  capture: the first register's late clock; required: the hold check's required time; from top and from"
line "  flat: required less the reference's early clock; slacks, offsets and setup at the group's worst (ns)"
line [format "  %-10s %-7s %-6s %-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" group ports margin "first register (both levels)" \
    capture required "from top" "from flat" "top" flat offset other crpr setup]
foreach row $rows {
    lassign $row name kind timed all low high top flat
    set required [dict get $flat required]
    set kept none
    if {$kind eq "margin"} {
        set kept [ns $margin]
    }
    line [format "  %-10s %-7s %-6s %-44s %8s %8s %8s %8s %8s %8s %8s %8s %8s %8s" \
        $name "$timed/$all" $kept [dict get $flat endpoint] \
        [ns [dict get $flat capture]] [ns $required] [ns [expr {[dict get $top required] - $top_early_alone}]] \
        [ns [expr {$required - $flat_early}]] [ns [dict get $top slack]] [ns [dict get $flat slack]] [ns $high] \
        [ns [expr {$high - $clock_difference}]] [ns [dict get $flat crpr]] [ns [dict get $setup $name]]]
    line [format "  %-10s offsets %s to %s ns over the group, worst hold from %s, CRPR at the top alone %s ns" \
        "" [ns $low] [ns $high] [dict get $flat port] [ns [dict get $top crpr]]]
}
line ""
set left [expr {$margin - $largest}]
line [format "  margin kept %s ns, largest offset %s ns, margin left %s ns" [ns $margin] [ns $largest] [ns $left]]
close $summary

if {$left < 0} {
    fail [format "the flat timing's register takes %.3f ns at %s, over the %.3f ns kept" $largest $corner $margin]
}
if {![llength $failures]} {
    puts "port_hold: PASS at $corner"
}
finish
