# ---------------------------------------------------------------------------
# settings.tcl : dpu_part layout settings by flow stage
# ---------------------------------------------------------------------------

set design_name dpu_part

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# The width follows the top's partition pitch (743.1 um less a 40 um
# channel). The height follows from the cell area at the utilization below,
# counted over standard cells as they stand after the scan swap, with taps.
set floorplan_die_width     703.1
set floorplan_utilization   0.60
set floorplan_margin_x      4.60
set floorplan_margin_y      5.44

# Pin sides by port name. North and south pins are on met2, east and west
# pins on met3, and the clock pin sits at the middle of the north edge.
set floorplan_pin_sides {
    bottom {fe_*}
    top    {cfg_* ctx_* status_* clk rst_n}
    left   {scan_en test_mode scan_in*}
    right  {scan_out*}
}
set floorplan_pin_layer_vertical   met2
set floorplan_pin_layer_horizontal met3
set floorplan_pin_corner_space     10.0
set floorplan_clock_port           clk

# Buses that keep their bit order along the edge
set floorplan_ordered_buses {fe_data ctx_load_data ctx_store_data cfg_data}

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set routing_signal_layers met1-met4
set routing_clock_layers  met3-met4

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# met1 rails under the rows and met4 straps, which carry the supply pins
# that the top's met5 straps land on.
set pdn_rail_width    0.48
set pdn_strap_layer   met4
set pdn_strap_width   1.60
set pdn_strap_pitch   27.60
set pdn_strap_offset  13.80

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_chain_count       8
set scan_enable_port       scan_en
set scan_in_port           scan_in
set scan_out_port          scan_out

# First stages of synchronisers may not end a chain.
set scan_sync_first_stages {*stage1_q*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.66
set place_random_seed  1

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------
# Spares for the breakpoint lookup ECO, about 1% of the cells, in the mix
# below (one group repeats until the count is reached).
set spare_anchor_pattern  {u_lookup*}
set spare_share           0.01
set spare_group {
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__inv_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nand2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__nor2_2
    sky130_fd_sc_hd__mux2_2
    sky130_fd_sc_hd__xor2_2
    sky130_fd_sc_hd__fa_2
    sky130_fd_sc_hd__sdfrtp_1
}
set spare_name_pattern    {spare_*}

# Free sites kept beside each spare for the ECO's new cells
set spare_padding_sites   4

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set repair_setup_margin   0.05

# Hold is repaired from the clock tree on to a margin, since the partition
# is timed again in each of its four places at the top.
set repair_hold_margin    0.10

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# From the clock tree on, every stage times and repairs both corners.
set timing_corners {slow fast}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# One tree from the clk pin in the middle of the north edge. The skew bound
# keeps the registers on port paths near the mean arrival that the port
# budgets count from.
set cts_root_buffer    sky130_fd_sc_hd__clkbuf_16
set cts_buffers        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew       0.15

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Capacity held back on each layer. Lower layers keep more free, which
# shortens detailed routing.
set groute_layer_adjustments {
    met1 0.60
    met2 0.45
    met3 0.20
    met4 0.15
}
set groute_congestion_iterations 100

# Antenna repair keeps a margin below the rules' ratios.
set antenna_ratio_margin 30

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set droute_iterations 64
set droute_seed       1
