# ---------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one hardened level
# ---------------------------------------------------------------------------

# Settings from tools.mk
set top       $env(SYNTH_TOP)
set file_list $env(SYNTH_FILE_LIST)
set netlist   $env(SYNTH_NETLIST)
set reports   $env(SYNTH_REPORTS)
file mkdir $reports [file dirname $netlist]

set_thread_count $env(SYNTH_THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The slow corner comes first because the first Liberty file sets the units.
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
# Macros and hardened blocks are timed by their own views.
if {[info exists env(SYNTH_MACRO_LIBS)]} {
    foreach lib $env(SYNTH_MACRO_LIBS) {
        read_liberty $lib
    }
}
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------
# The file list holds one path a line from the repository root, with
# +incdir+ and +define+ lines and // or # comments.
proc read_file_list {path} {
    set sources {}
    set includes {}
    set defines {}
    set channel [open $path r]
    foreach line [split [read $channel] "\n"] {
        regsub {(//|#).*$} $line {} line
        set line [string trim $line]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*?)\+?$} $line -> folder]} {
            lappend includes $folder
        } elseif {[regexp {^\+define\+(.*?)\+?$} $line -> define]} {
            lappend defines $define
        } elseif {[regexp {^-f\s+(\S+)$} $line -> nested]} {
            lassign [read_file_list $nested] more_sources more_includes more_defines
            lappend sources {*}$more_sources
            lappend includes {*}$more_includes
            lappend defines {*}$more_defines
        } else {
            lappend sources $line
        }
    }
    close $channel
    return [list $sources $includes $defines]
}
lassign [read_file_list $file_list] sources includes defines

set options [list -top $top]
if {[info exists env(SYNTH_BLACKBOXES)]} {
    foreach module $env(SYNTH_BLACKBOXES) {
        lappend options -blackbox $module
    }
}
foreach folder $includes {
    lappend options -include $folder
}
foreach define $defines {
    lappend options -define $define
}
read_rtl {*}$options {*}$sources

# ---------------------------------------------------------------------------
# Register and polarity rules
# ---------------------------------------------------------------------------
# Every register of the RTL keeps its own flip-flop, and with its own
# polarity, so that sign-off's register-by-register comparison and the scan
# chains see the registers that the source names.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $env(SYNTH_RESETS)

link_design $top

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# The SDC sources the sign-off procedures for its port budgets.
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# ---------------------------------------------------------------------------
# Build and reports
# ---------------------------------------------------------------------------
synthesize -effort $env(SYNTH_EFFORT)

write_netlist $netlist

report_results > $reports/results.txt
stat > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 20 > $reports/paths.txt
report_wns > $reports/wns.txt
report_tns >> $reports/wns.txt
