# ---------------------------------------------------------------------------
# dpu_part_shift.sdc : spin partition constraints in scan shift mode
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Clock clk
# ---------------------------------------------------------------------------
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.28 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds scan_en high, so every scan flop loads SCD and every clock gate
# is open. test_mode is high, as at the top.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2    -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# The top holds every net to 0.5 ns, and each output pin of the partition
# is a pin of one of the top's nets, so the outputs keep to that limit here.
set_max_transition 0.50 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# Every port takes 40% of the shift period outside the partition, counted
# from the mean clock arrival at its registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set port_budget [expr {0.40 * $clk_period}]

# Test ports, west and east edges
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $port_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max $port_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# Reset, north edge
set reset_inputs [get_ports rst_n]
set_input_delay {*}$outside -max $port_budget $reset_inputs
set_input_delay {*}$outside -min 0.0 $reset_inputs

# Functional ports, north and south edges
set data_inputs [get_ports {fe_data[*] fe_shot fe_row fe_row_addr[*] cfg_valid cfg_addr[*] cfg_data[*] ctx_load_valid ctx_load_data[*]}]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set data_outputs [get_ports {ctx_row_start ctx_row_addr[*] ctx_store_valid ctx_store_data[*] ctx_store_peak[*] status_row_ignored status_shot_error}]
set_output_delay {*}$outside -max $port_budget $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs
