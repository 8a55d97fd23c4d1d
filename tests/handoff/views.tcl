# ---------------------------------------------------------------------------
# views.tcl : one level's LEF, Liberty views and netlist against each other
# ---------------------------------------------------------------------------

set design $::env(HANDOFF_DESIGN)

set failures 0
proc fail {message} {
    incr ::failures
    puts "handoff: FAIL $message"
}

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The kit's cells and the macros at the first corner, then the kit's LEFs,
# the macros' LEFs and the level's own LEF
foreach liberty $::env(HANDOFF_LIBS) {
    read_liberty $liberty
}
foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

set ports [lsort [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]]
puts "handoff: netlist $design with [llength $ports] ports"

# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
# The level's LEF is read once the netlist is linked, so that its macro
# stands beside the block of the same name.
read_lef $::env(HANDOFF_LEF)
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || $master eq ""} {
    fail "the LEF has no macro $design"
    exit 1
}
set signal_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
        lappend signal_pins [$mterm getName]
    }
}
set signal_pins [lsort $signal_pins]
set width  [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
puts [format "handoff: LEF macro %s, class %s, %.2f x %.2f um, %d signal pins" \
          $design [$master getType] $width $height [llength $signal_pins]]
if {[$master getType] ne "BLOCK"} {
    fail "the LEF macro is of class [$master getType], not BLOCK"
}

# Names in one list and not in the other, ten at most
proc compare_names {what names} {
    set missing {}
    foreach name $::ports {
        if {$name ni $names} {
            lappend missing $name
        }
    }
    set extra {}
    foreach name $names {
        if {$name ni $::ports} {
            lappend extra $name
        }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "$what lacks [llength $missing] netlist ports ([lrange $missing 0 9]) and has [llength $extra] others ([lrange $extra 0 9])"
    }
}
compare_names "the LEF" $signal_pins

# ---------------------------------------------------------------------------
# Liberty views
# ---------------------------------------------------------------------------
# Each corner's view is its own library, named after the level and corner.
foreach corner $::env(HANDOFF_CORNERS) {
    read_liberty $::env(HANDOFF_VIEWS)/${design}_$corner.lib
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {![llength $cell]} {
        fail "the $corner view has no cell ${design}_$corner/$design"
        continue
    }
    set pins {}
    foreach port [get_lib_pins ${design}_$corner/$design/*] {
        if {![$port is_bus] && ![$port is_bundle]} {
            lappend pins [get_name $port]
        }
    }
    puts "handoff: $corner view with [llength $pins] pins"
    compare_names "the $corner view" [lsort $pins]
}

if {$failures} {
    exit 1
}
puts [format "handoff: RESULT LEF %.2f x %.2f um, netlist, LEF and %d Liberty views agree on %d pins" \
          $width $height [llength $::env(HANDOFF_CORNERS)] [llength $ports]]
exit 0
