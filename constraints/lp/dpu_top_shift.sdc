# ---------------------------------------------------------------------------
# dpu_top_shift.sdc : spin top constraints in scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------------------
# Clock pclk
# ---------------------------------------------------------------------------
set pclk_period 40.0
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
# Shift holds scan_en high, so every scan flop loads SCD and every clock gate
# is open, and test_mode high, so resets come straight from rst_n and presetn.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
# instead, the one that the same view sets for its other pins.
set_max_transition 0.50 [current_design]

# ---------------------------------------------------------------------------
# Port budgets, clk
# ---------------------------------------------------------------------------
# Every port takes 40% of the shift period outside the block, counted from
# the mean clock arrival at the top's registers of its domain.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set clk_budget  [expr {0.40 * $clk_period}]

# Test ports of the clk chains, west edge
set clk_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_test_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_test_inputs
set clk_test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$clk_outside -max $clk_budget $clk_test_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_test_outputs

# Functional ports of the clk domain
set clk_data_inputs [get_ports {fe*_data[*] fe*_shot fe*_row fe*_row_addr[*] depth_ready wf_in_data[*]}]
set_input_delay {*}$clk_outside -max $clk_budget $clk_data_inputs
set_input_delay {*}$clk_outside -min 0.0 $clk_data_inputs
set clk_data_outputs [get_ports {depth_data[*] depth_valid wf_out_data[*]}]
set_output_delay {*}$clk_outside -max $clk_budget $clk_data_outputs
set_output_delay {*}$clk_outside -min 0.0 $clk_data_outputs

# ---------------------------------------------------------------------------
# Port budgets, pclk
# ---------------------------------------------------------------------------
set pclk_outside [at_mean_arrival pclk]
set pclk_budget  [expr {0.40 * $pclk_period}]

# Test port of the pclk chain, west edge
set pclk_test_inputs [get_ports {scan_in[8]}]
set_input_delay {*}$pclk_outside -max $pclk_budget $pclk_test_inputs
set_input_delay {*}$pclk_outside -min 0.0 $pclk_test_inputs
set pclk_test_outputs [get_ports {scan_out[8]}]
set_output_delay {*}$pclk_outside -max $pclk_budget $pclk_test_outputs
set_output_delay {*}$pclk_outside -min 0.0 $pclk_test_outputs

# APB, west edge
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*]}]
set_input_delay {*}$pclk_outside -max $pclk_budget $apb_inputs
set_input_delay {*}$pclk_outside -min 0.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$pclk_outside -max $pclk_budget $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0 $apb_outputs

# ---------------------------------------------------------------------------
# Crossings between clk and pclk
# ---------------------------------------------------------------------------
# Chains never mix the two clocks, and the tester gives them no fixed phase.
# Functional paths between the domains are bounded as in functional mode
# and have no hold relation.
set crossing_bound 9.259
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ---------------------------------------------------------------------------
# Asynchronous resets
# ---------------------------------------------------------------------------
# The tester holds rst_n and presetn steady while it shifts. test_mode
# takes each past its synchronizers to the registers of its own domain and
# into the other domain's reset view, so each is bounded like a crossing
# and has no hold relation, as in functional mode.
set reset_inputs [get_ports {rst_n presetn}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
