# Sourced by func.sdc, shift.sdc and mbist.sdc, which set the period and the
# levels of test_mode and scan_en. The channel budgets are derived in
# doc/budgets.rst.

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# MODE
# Test controls are static in every mode, so they are held by case analysis.
set_case_analysis $test_mode [get_ports test_mode]
# Scan enable is held at the level of the mode for the same reason.
set_case_analysis $scan_en [get_ports scan_en]

# ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# BROADCAST AND GRANTS, INNER EDGE
set_input_delay {*}$core -max 2.0 [get_ports {bcast_in_* grant_in_*}]
set_input_delay {*}$core -min 0.0 [get_ports {bcast_in_* grant_in_*}]

# BROADCAST AND GRANTS, OUTER EDGE
set_output_delay {*}$core -max 6.3 [get_ports {bcast_out_* grant_out_*}]
set_output_delay {*}$core -min 0.0 [get_ports {bcast_out_* grant_out_*}]

# RESULT LINKS AND ROOM
set_input_delay {*}$core -max 3.5 [get_ports {result_in_valid result_in_data[*] result_out_ready room_in}]
set_input_delay {*}$core -min 0.0 [get_ports {result_in_valid result_in_data[*] result_out_ready room_in}]
set_output_delay {*}$core -max 4.8 [get_ports {result_out_valid result_out_data[*] result_in_ready room_out}]
set_output_delay {*}$core -min 0.0 [get_ports {result_out_valid result_out_data[*] result_in_ready room_out}]

# MBIST AND SLICE NUMBER
set_input_delay {*}$core -max 3.0 [get_ports {mbist_start slice_id[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {mbist_start slice_id[*]}]
set_output_delay {*}$core -max 3.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# SCAN CHAINS
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
# rst_n comes at any time and is released through the slice's own two-stage synchronizer, so its paths keep only a bound of one period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer absorbs a change of rst_n close to the clock edge, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
