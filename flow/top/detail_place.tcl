# ---------------------------------------------------------------------------
# detail_place.tcl : legal placement of the top's cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

# Tie cells get a site either side, since conb_1 beside some cells breaks
# the implant rule npc.2.
set_placement_padding -masters $kit_tie_cell -left 1 -right 1

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage
