# ---------------------------------------------------------------------------
# kit.tcl : sky130hd libraries, sites and cell roles
# ---------------------------------------------------------------------------

# Layout tool's own commands and options, behind hooks
source [file join [file dirname [file dirname [file normalize [info script]]]] tools layout_hooks.tcl]

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------
set kit_platform  $::env(FLOW_HOME)/platforms/sky130hd
set kit_lib_dir   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set kit_tech_lef  $kit_platform/lef/sky130_fd_sc_hd.tlef
set kit_cell_lef  $kit_platform/lef/sky130_fd_sc_hd_merged.lef
set kit_slow_lib  $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib
set kit_rc_script $kit_platform/setRC.tcl
set kit_cell_gds  $kit_platform/gds/sky130_fd_sc_hd.gds
set kit_layout_tech $kit_platform/sky130hd.lyt

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# Each corner: Liberty and extraction rules. The slow corner takes the
# maximum RC and the fast corner the minimum.
set kit_rcx_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set kit_corners [dict create \
    slow    [list $kit_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib $kit_rcx_dir/rules.openrcx.sky130A.max.calibre] \
    typical [list $kit_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib $kit_rcx_dir/rules.openrcx.sky130A.nom.calibre] \
    fast    [list $kit_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib $kit_rcx_dir/rules.openrcx.sky130A.min.calibre]]

# ---------------------------------------------------------------------------
# Rows and tracks
# ---------------------------------------------------------------------------
set kit_site        unithd
set kit_site_width  0.46
set kit_row_height  2.72
set kit_track_table {
    li1  0.23 0.46 0.17 0.34
    met1 0.17 0.34 0.17 0.34
    met2 0.23 0.46 0.23 0.46
    met3 0.34 0.68 0.34 0.68
    met4 0.46 0.92 0.46 0.92
    met5 1.70 3.40 1.70 3.40
}

# ---------------------------------------------------------------------------
# Cell roles
# ---------------------------------------------------------------------------
set kit_tap_cell      sky130_fd_sc_hd__tapvpwrvgnd_1
set kit_tap_distance  14
set kit_tie_cell      sky130_fd_sc_hd__conb_1
set kit_tie_low_pin   LO
set kit_diode_cell    sky130_fd_sc_hd__diode_2
set kit_fill_cells    {
    sky130_fd_sc_hd__fill_8
    sky130_fd_sc_hd__fill_4
    sky130_fd_sc_hd__fill_2
    sky130_fd_sc_hd__fill_1
}

# Repair may not use these: low-power and probe cells, plain latches and
# clock gates without a test enable, and enable flops that have no scan twin
# of the same timing.
set kit_dont_use {
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__dlx*
    sky130_fd_sc_hd__dlr*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__sedf*
}

# Scan twins: a flop's master with the prefix "sky130_fd_sc_hd__df" is
# swapped for the one with "sky130_fd_sc_hd__sdf", which adds SCD and SCE.
set kit_flop_prefix      sky130_fd_sc_hd__df
set kit_scan_flop_prefix sky130_fd_sc_hd__sdf
set kit_scan_data_pin    SCD
set kit_scan_enable_pin  SCE

# Buffers and inverters that repair may put on scan nets
set kit_inverter_cells {
    sky130_fd_sc_hd__inv_*
    sky130_fd_sc_hd__clkinv_*
}
set kit_buffer_cells {
    sky130_fd_sc_hd__buf_*
    sky130_fd_sc_hd__clkbuf_*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
    sky130_fd_sc_hd__clkdlybuf*
}

# Supplies
set kit_power_net   VDD
set kit_ground_net  VSS
