# ---------------------------------------------------------------------------
# break_gate.tcl : a bad input for the clock gate check
# ---------------------------------------------------------------------------
# Ties the test enable of the first clock gate low, as an inferred gate
# would have it, and writes the database to FLOW_OUTPUT.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/kit.tcl
read_db $::env(FLOW_INPUT)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $kit_tie_cell] broken_gate_tie]
        set net [odb::dbNet_create $block broken_gate_low]
        [$tie findITerm $kit_tie_low_pin] connect $net
        set iterm [$inst findITerm SCE]
        $iterm disconnect
        $iterm connect $net
        puts "break_gate: SCE of [$inst getName] tied low"
        break
    }
}
write_db $::env(FLOW_OUTPUT)
