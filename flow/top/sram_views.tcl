# ---------------------------------------------------------------------------
# sram_views.tcl : run-time SRAM views for the top's flow
# ---------------------------------------------------------------------------
# Usage: tclsh flow/top/sram_views.tcl OUTPUT_FOLDER

set macro      sky130_sram_2kbyte_1rw1r_32x512_8
set kit_folder $env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set output     [lindex $argv 0]
file mkdir $output

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ---------------------------------------------------------------------------
# Liberty without the pin slew limit
# ---------------------------------------------------------------------------
# The typical view limits addr0, wmask0 and addr1 to 0.04 ns, which stops the
# resizer at the slow corner. The SDC holds those pins to its own limit.
set liberty [read_text $kit_folder/lib/${macro}_TT_1p8V_25C.lib]
set removed [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;\s*\n} $liberty {} liberty]
if {$removed != 3} {
    error "expected 3 pin slew limits in the SRAM Liberty, found $removed"
}
write_text $output/${macro}_TT_1p8V_25C.lib $liberty

# ---------------------------------------------------------------------------
# LEF with antenna gate area on inputs
# ---------------------------------------------------------------------------
# The kit's LEF states no antenna values, so the router would see no gate on
# the SRAM's inputs and leave long wires into them unprotected.
set lef [read_text $kit_folder/lef/$macro.lef]
regsub {VERSION 5\.4 ;} $lef {VERSION 5.7 ;} lef
set added [regsub -all -line {^(\s*)DIRECTION INPUT ;$} $lef "&\n\\1ANTENNAGATEAREA 0.06 ;" lef]
if {$added != 59} {
    error "expected 59 SRAM input pins, found $added"
}
write_text $output/$macro.lef $lef
