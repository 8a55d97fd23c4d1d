# ---------------------------------------------------------------------------
# settings.tcl : dpu_top layout settings by flow stage
# ---------------------------------------------------------------------------

set design_name dpu_top

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set partition_master    dpu_part
set partition_names     {u_part0 u_part1 u_part2 u_part3}
set partition_clock_pin clk
set sram_master         sky130_sram_2kbyte_1rw1r_32x512_8

# Bank A of lane k sits in row A above partition k, and bank B in row B.
set sram_row_a_pattern {*u_lane%d*u_bank_a*u_macro}
set sram_row_b_pattern {*u_lane%d*u_bank_b*u_macro}

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Heights of the bands from south to north. The partitions and SRAM rows
# take their heights from their LEFs, and the die follows from the sum.
# The context channel holds about 550,000 um2 of cells once placed, twice
# the first estimate, so it is 240 um tall rather than 140.
set floorplan_margin_x      8.28
set floorplan_margin_y      8.16
set floorplan_side_band     56.0
set floorplan_port_strip    21.76
set floorplan_context       240.0
set floorplan_middle_gap    60.0
set floorplan_north_band    130.0

# Partitions stand 39.8 um apart, which keeps their met2 pins on the top's
# met2 tracks (a pitch of 1,615 tracks) and the channels under 40 um.
set floorplan_partition_pitch 742.9

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where columns of
# these macros routed without overflow at their upper edge.
set floorplan_sram_grid     6.9
set floorplan_sram_grid_lift 0.8

# Macros come flush with the core where the rows beside them would be
# narrower than this, since such rows get no tap.
set floorplan_min_row_span  14.0

# Keep-outs around macros, and the part of each SRAM channel that is closed
# to the global placer. The lower band of each channel stays open for the
# address and control drivers beside the SRAM's west pins.
set floorplan_partition_halo 2.0
set floorplan_sram_halo      2.0
set floorplan_driver_band    200.0

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Front-end ports stand under the partition pin that they feed. Side
# regions are given as fractions of the band named.
set pin_layer_vertical   met2
set pin_layer_horizontal met3
set pin_front_end_format {fe%d_*}
set pin_clock_ports      {clk rst_n}
set pin_east_ports       {depth_*}
set pin_west_ports       {paddr* psel penable pwrite pwdata* prdata* pready pslverr pclk presetn scan_en test_mode scan_in* scan_out*}
set pin_wave_in_ports    {wf_in_data*}
set pin_wave_out_ports   {wf_out_data*}
set pin_corner_space     10.0

# Repeaters of the clk chains from the last partition to the west edge
set test_output_pins     {scan_out*}
set test_output_buffer   sky130_fd_sc_hd__buf_16

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------
# Each entry: instance pattern, then the band it is held to. %d is the lane
# and column index. Bank registers sit at their SRAM's south and west pins.
# A cell joins the first entry that it matches. The global placer closes a
# region to every cell outside it, so the regions are kept to the groups
# that must stand at their pins; the lanes, rangers and registers follow
# their nets into the context channel.
set region_table {
    bank_a      {u_rcu*u_lane%d*u_bank_a*} bank_a_corner
    bank_b      {u_rcu*u_lane%d*u_bank_b*} bank_b_corner
    wave_west   {u_wave*west_stage*}     north_west
    wave_east   {u_wave*east_stage*}     north_east
    clk_reset   {u_clk_reset_sync*}      context_centre
}
set region_end_width    300.0
set region_wave_width   100.0

# The clk reset synchronizer stands above the rst_n port at the middle of
# the south edge. In shift mode test_mode takes rst_n past it to every
# partition within one clk period, and from the west end the far partition
# was 4.5 mm of wire away.
set region_centre_width 200.0

# Groups whose region also holds the cells that their registers drive
set region_fanout_groups {clk_reset}

# Depth of the band under each SRAM that holds its bank registers
set region_bank_depth  40.0

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------
set routing_signal_layers met1-met5
set routing_clock_layers  met3-met5

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# met1 rails, met4 straps upright and met5 straps across. The met5 straps
# cross the partitions' met4 supply pins and the SRAMs' met4 rings, and
# every strap ends in a supply pin on the die edge.
set pdn_rail_width      0.48
set pdn_met4_width      1.60
set pdn_met4_pitch      27.60
set pdn_met4_offset     13.80
set pdn_met5_width      3.20
set pdn_met5_pitch      40.80
set pdn_met5_offset     20.40
set pdn_sram_power_pin  vccd1
set pdn_sram_ground_pin vssd1

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# The eight clk chains run through a top segment into u_part0; the pclk
# chain stays at the top.
set scan_enable_port    scan_en
set scan_in_port        scan_in
set scan_out_port       scan_out
set scan_clk_chains     8
set scan_pclk_chain     8
set scan_clk_port       clk
set scan_pclk_port      pclk
set scan_partition_in   {u_part0 scan_in}
set scan_sync_first_stages {*stage1_q*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.60
set place_random_seed  1

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------
set repair_setup_margin 0.05

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------
# From the clock tree on, every stage times and repairs both corners.
set timing_corners {slow fast}

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# clk rises from its port through the channel between partitions 1 and 2
# to an H-shaped trunk in the context channel. The trunk ends in one tap
# above each partition's clock pin, and each tap takes every clk sink in
# its column. The builder then grows the tree below the taps, and balances
# the top's registers against the insertion delay that the partition's
# view gives for its clock pin. pclk gets its own tree from its port.
set cts_trunk_buffer   sky130_fd_sc_hd__clkbuf_16
set cts_root_buffer    sky130_fd_sc_hd__clkbuf_16
set cts_buffers        {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts_max_skew       0.20

# A tap's column reaches 1.2 mm north to the SRAMs. The builder left one
# tap's first wire 1.9 mm long, over the 0.5 ns slew limit at the slow
# corner, so clock wires longer than this get a repeater after the tree is
# built. Repeaters every 200 um along every branch instead took the
# insertion delay to 8 ns.
set cts_max_wire_length 800.0

# Height of the trunk above the partitions' north edge
set cts_trunk_lift     30.0

# Hold is repaired to a margin, for the difference between the estimate and
# the extracted wires.
set repair_hold_margin 0.05

# Ports that each mode holds by case analysis
set repair_case_ports  {scan_en test_mode}

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
# Capacity held back on each layer, set in the global-route stage so that
# the placer does not read it as congestion. The partitions are routed on
# met1 to met4, and their abstract must close those layers to the top.
set groute_layer_adjustments {
    met1 0.60
    met2 0.45
    met3 0.20
    met4 0.15
    met5 0.15
}
set groute_partition_layers {met1 met2 met3 met4}
set groute_congestion_iterations 100

# Share of the slew limit kept in hand on global routes, for the detailed
# route's detours
set groute_slew_margin 20

# Antenna repair keeps a margin below the rules' ratios.
set antenna_ratio_margin 30

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
set droute_iterations 64
set droute_seed       1

# ---------------------------------------------------------------------------
# Repair on extracted wires
# ---------------------------------------------------------------------------
# Share of the slew limit kept in hand, for the difference between the
# flow's extraction and sign-off's
set eco_slew_margin  10

# Setup slack aimed for on the routed wires, with the partitions' ports
# timed at their budgets
set eco_setup_margin 0.10
