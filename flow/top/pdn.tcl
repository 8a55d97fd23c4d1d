# ---------------------------------------------------------------------------
# pdn.tcl : met1 rails, met4 and met5 straps, macro connections
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_top.tcl]

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------
# Standard cells, the SRAMs' vccd1 and vssd1, and the partitions' own
# supply pins all join the top's two nets.
add_global_connection -net $kit_power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $kit_power_net  -pin_pattern {^VPB$}
add_global_connection -net $kit_ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $kit_ground_net -pin_pattern {^VNB$}
add_global_connection -net $kit_power_net  -pin_pattern ^$pdn_sram_power_pin\$
add_global_connection -net $kit_ground_net -pin_pattern ^$pdn_sram_ground_pin\$
add_global_connection -net $kit_power_net  -inst_pattern {u_part.*} -pin_pattern ^$kit_power_net\$
add_global_connection -net $kit_ground_net -inst_pattern {u_part.*} -pin_pattern ^$kit_ground_net\$
global_connect

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------
# The straps run to the die edge, where their ends become the block's
# supply pins, since the chip grid joins the block there.
set_voltage_domain -name CORE -power $kit_power_net -ground $kit_ground_net
define_pdn_grid -name top_grid -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid top_grid -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid top_grid -layer met4 -width $pdn_met4_width \
    -pitch $pdn_met4_pitch -offset $pdn_met4_offset -extend_to_boundary
add_pdn_stripe -grid top_grid -layer met5 -width $pdn_met5_width \
    -pitch $pdn_met5_pitch -offset $pdn_met5_offset -extend_to_boundary
add_pdn_connect -grid top_grid -layers {met1 met4}
add_pdn_connect -grid top_grid -layers {met4 met5}

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------
# The met5 straps land on each partition's met4 supply straps and on each
# SRAM's met4 ring where they cross them.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $floorplan_partition_halo $floorplan_partition_halo $floorplan_partition_halo $floorplan_partition_halo] \
    -grid_over_boundary
add_pdn_connect -grid partition_grid -layers {met4 met5}

define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_master \
    -halo [list $floorplan_sram_halo $floorplan_sram_halo $floorplan_sram_halo $floorplan_sram_halo] \
    -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen

save_stage
