# ---------------------------------------------------------------------------
# timing.tcl : one level's hand-off views timed in one mode and corner
# ---------------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)
set work   $::env(HANDOFF_WORK)
source [file join [file dirname [file normalize [info script]]] known.tcl]

set failures 0
proc fail {message} {
    incr ::failures
    puts "handoff: FAIL $message"
}

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# A driver whose net reaches no load has no wire in the SPEF (an unused
# carry output, say). Every other driver must be annotated in full. An
# input port drives the net of its own name.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        fail "annotation report names $name, which the netlist lacks"
        return 1
    }
    if {![llength $net] || $net eq "NULL"} {
        return 0
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    expr {[llength $loads] + [llength $outputs] > 0}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts [regexp -all -inline -line {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $annotation]
if {[llength $counts] != 6} {
    fail "annotation report not understood"
}
set section ""
set unannotated 0
set unloaded 0
set partial 0
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (.*) drivers\.$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partially unannotated"} {
        incr partial
        puts "handoff: partly annotated $name"
    } elseif {[has_load $name]} {
        incr unannotated
        puts "handoff: unannotated $name"
    } else {
        incr unloaded
    }
}
if {$unannotated || $partial} {
    fail "$unannotated loaded drivers without parasitics and $partial partly annotated"
}

# ---------------------------------------------------------------------------
# Constraints as read
# ---------------------------------------------------------------------------
# Each item that check_setup lists fails unless known.tcl names it under
# its section's kind.
set kinds {
    {input port*missing set_input_delay}    no_input_delay
    {output port*missing set_output_delay}  no_output_delay
    {unclocked register/latch pin*}         unclocked
    {unconstrained endpoint*}               unconstrained
}
set check_report $work/check_setup.rpt
check_setup -verbose > $check_report
set channel [open $check_report r]
set listed 0
set known 0
set allowed {}
foreach line [split [read $channel] "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
        set kind other
        foreach {pattern name} $kinds {
            if {[string match $pattern $section]} {
                set kind $name
            }
        }
        set allowed {}
        if {[dict exists $known_items $design $kind]} {
            set allowed [dict get $known_items $design $kind]
        }
        continue
    }
    set item [string trim $line]
    if {$item eq ""} continue
    set matched 0
    foreach pattern $allowed {
        if {[string match $pattern $item]} {
            set matched 1
        }
    }
    if {$matched} {
        incr known
    } else {
        incr listed
        puts "handoff: check_setup lists $item"
    }
}
close $channel
if {$listed} {
    fail "check_setup lists $listed items that known.tcl does not name"
}

# ---------------------------------------------------------------------------
# Slack
# ---------------------------------------------------------------------------
# Slack is printed, not judged. A slack that is not a finite number means
# that no path was timed.
set setup [sta::worst_slack -max]
set hold  [sta::worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no $check slack ($slack)"
    }
}

if {$failures} {
    exit 1
}
puts [format "handoff: RESULT setup %+.3f ns  hold %+.3f ns  (%d drivers without load, %d known check_setup items)" \
          $setup $hold $unloaded $known]
exit 0
