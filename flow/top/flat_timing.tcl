# ---------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across both levels in one mode
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] flat_design.tcl]

# ---------------------------------------------------------------------------
# Constraints as read
# ---------------------------------------------------------------------------
# The mode's SDC must time every endpoint and bring the limits' margins.
check_setup -verbose > $reports/flat_${mode}_check_setup.rpt
set channel [open $reports/flat_${mode}_check_setup.rpt r]
set check_text [string trim [read $channel]]
close $channel
if {$check_text ne ""} {
    fail "check_setup reports problems ($reports/flat_${mode}_check_setup.rpt)"
}

# ---------------------------------------------------------------------------
# Slack at each corner
# ---------------------------------------------------------------------------
set summary [open $reports/flat_${mode}_summary.txt w]
foreach corner $timing_corners {
    set prefix $reports/flat_${mode}_$corner
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 > ${prefix}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded \
        -digits 3 > ${prefix}_hold.rpt
    report_clock_skew -corner $corner -digits 3 > ${prefix}_skew.rpt

    foreach {side check} {max setup min hold} {
        set worst [worst_slack -corner $corner -$side]
        set total [total_negative_slack -corner $corner -$side]
        set line [format "%-6s %-5s %-5s wns %8.3f ns  tns %10.3f ns" $mode $corner $check $worst $total]
        puts $summary $line
        puts "flat: $line"
        if {$worst < 0} {
            fail "$check slack [format %.3f $worst] ns in $mode at $corner"
        }
    }
}
close $summary

if {[llength $failures]} {
    puts "flat: $mode FAIL, [llength $failures] failures"
    exit 1
}
puts "flat: $mode PASS"
exit 0
