# ---------------------------------------------------------------------------
# dpu_top_func.sdc : spin top constraints in functional mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set clk_period 9.259
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------------------
# Clock pclk
# ---------------------------------------------------------------------------
set pclk_period 20.0
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.28 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only. Its delays and checks are scaled by the
# kit register's clock-to-output ratio between the corner in this session
# and the typical one, lowest for early and highest for late, with OCV on
# top (flow/spin/register_ratio.py gives the table). Where that is milder
# than 10% each way, the 10% of release 1 stands. Its setup and hold
# checks both take the late factor, since a slower macro needs its pins
# set up and held longer. A session with the slow library loaded takes the
# slow ratios.
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set sram_ratio {
    slow    {1.849 2.027}
    typical {1.000 1.000}
    fast    {0.507 0.667}
}
if {[llength [get_libs -quiet sky130_fd_sc_hd__ss_100C_1v60]]} {
    set sram_corner slow
} elseif {[llength [get_libs -quiet sky130_fd_sc_hd__ff_n40C_1v95]]} {
    set sram_corner fast
} else {
    set sram_corner typical
}
lassign [dict get $sram_ratio $sram_corner] sram_low sram_high
set sram_early [expr {min(0.90, 0.95 * $sram_low)}]
set sram_late  [expr {max(1.10, 1.05 * $sram_high)}]
set sram_cells [get_lib_cells */$sram_master]
set_timing_derate -early -cell_delay $sram_early $sram_cells
set_timing_derate -late  -cell_delay $sram_late  $sram_cells
set_timing_derate -early -cell_check $sram_late  $sram_cells
set_timing_derate -late  -cell_check $sram_late  $sram_cells

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Scan is off in functional mode: scan_en selects D at every scan flop and
# opens no clock gate, and test_mode keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Transition limit
# ---------------------------------------------------------------------------
# The SRAM's view limits its address and mask pins to 0.04 ns, which no cell
# meets at the slow corner. Those pins are held to this design limit
# instead, the one that the same view sets for its other pins, and their
# drivers stand at the pins.
set_max_transition 0.50 [current_design]

# ---------------------------------------------------------------------------
# Port budgets, clk
# ---------------------------------------------------------------------------
# Delays count from the mean clock arrival at the top's registers.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Front end, south edge
set front_end_inputs [get_ports {fe*_data[*] fe*_shot fe*_row fe*_row_addr[*]}]
set_input_delay {*}$clk_outside -max 3.5 $front_end_inputs
set_input_delay {*}$clk_outside -min 0.0 $front_end_inputs

# Depth stream, east edge
set depth_inputs [get_ports depth_ready]
set_input_delay {*}$clk_outside -max 4.2 $depth_inputs
set_input_delay {*}$clk_outside -min 0.0 $depth_inputs
set depth_outputs [get_ports {depth_data[*] depth_valid}]
set_output_delay {*}$clk_outside -max 4.2 $depth_outputs
set_output_delay {*}$clk_outside -min 0.0 $depth_outputs

# Waveform bus, west in and east out
set wave_inputs [get_ports {wf_in_data[*]}]
set_input_delay {*}$clk_outside -max 3.4 $wave_inputs
set_input_delay {*}$clk_outside -min 0.0 $wave_inputs
set wave_outputs [get_ports {wf_out_data[*]}]
set_output_delay {*}$clk_outside -max 4.2 $wave_outputs
set_output_delay {*}$clk_outside -min 0.0 $wave_outputs

# Test ports of the clk chains, west edge
set clk_test_budget [expr {0.50 * $clk_period}]
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max $clk_test_budget $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max $clk_test_budget $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs

# ---------------------------------------------------------------------------
# Port budgets, pclk
# ---------------------------------------------------------------------------
set pclk_outside [at_mean_arrival pclk]

# APB, west edge
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$pclk_outside -max 10.0 $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max 10.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# Test ports of the pclk chain, west edge
set pclk_test_budget [expr {0.50 * $pclk_period}]
set pclk_test_inputs [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -max $pclk_test_budget $pclk_test_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_test_inputs
set pclk_test_outputs [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -max $pclk_test_budget $pclk_test_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_test_outputs

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# The APB request and acknowledge cross through synchronizers, and the
# address, data and response words they qualify are held while they cross.
# Each crossing must settle within one clk period, so it is bounded without
# clock latency, and it has no hold relation.
set crossing_bound $clk_period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# rst_n and presetn are asserted asynchronously and enter both domains only
# through reset synchronizers. They are bounded like a crossing and have no
# hold relation, since the synchronizer takes the release.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
