# ---------------------------------------------------------------------------
# pdn.tcl : met1 rails and met4 straps with supply pins
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] open_design.tcl]

# Supply connections
add_global_connection -net $kit_power_net  -pin_pattern {^VPWR$} -power
add_global_connection -net $kit_power_net  -pin_pattern {^VPB$}
add_global_connection -net $kit_ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $kit_ground_net -pin_pattern {^VNB$}
global_connect

# Core grid
set_voltage_domain -name CORE -power $kit_power_net -ground $kit_ground_net
define_pdn_grid -name core_grid -voltage_domains CORE -pins $pdn_strap_layer
add_pdn_stripe -grid core_grid -layer met1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core_grid -layer $pdn_strap_layer -width $pdn_strap_width \
    -pitch $pdn_strap_pitch -offset $pdn_strap_offset
add_pdn_connect -grid core_grid -layers [list met1 $pdn_strap_layer]

pdngen

save_stage
