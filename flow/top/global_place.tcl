# ---------------------------------------------------------------------------
# global_place.tcl : timing-driven global placement of the top's cells
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

set_routing_layers -signal $routing_signal_layers -clock $routing_clock_layers

hook_global_placement -timing_driven -density $place_density

# The regions steer global placement only. Kept as fences, they push the
# buffers that repair adds beside their cells out to the nearest free rows,
# up to the width of the context channel away, so they go here.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

save_stage
