# ---------------------------------------------------------------------------
# detail_place.tcl : legal placement
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

# Tie cells get a site either side, since conb_1 beside some cells breaks
# the implant rule npc.2. Spares keep free sites for the ECO.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1
set spares [lmap inst [$block getInsts] {
    if {![string match $spare_name_pattern [$inst getName]]} continue
    set inst
}]
set_placement_padding -instances $spares -left $spare_padding_sites -right $spare_padding_sites

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
