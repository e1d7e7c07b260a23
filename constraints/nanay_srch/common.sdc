# Sourced by func.sdc, shift.sdc and mbist.sdc, which set the periods and the
# levels of test_mode and scan_en.

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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

# CLK: SAMPLES
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 3.4 [get_ports {sample_valid sample_sync sample_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {sample_valid sample_sync sample_data[*]}]

# CLK: FINGER AND PEAK LINKS
set_input_delay {*}$core -max 3.8 [get_ports {finger_ready peak_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {finger_ready peak_ready}]
set_output_delay {*}$core -max 3.8 [get_ports {finger_valid finger_data[*] peak_valid peak_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {finger_valid finger_data[*] peak_valid peak_data[*]}]

# CLK: DRC LINK
set_input_delay {*}$core -max 4.2 [get_ports drc_ready]
set_input_delay {*}$core -min 0.0 [get_ports drc_ready]
set_output_delay {*}$core -max 4.2 [get_ports {drc_valid drc_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {drc_valid drc_data[*]}]

# CLK: SCAN CHAINS 0 TO 7
set scan_budget [expr {0.3 * $clk_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# CLK: RESET
set_input_delay {*}$core -max 0.0 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]

# RING_CLK: REGISTER RING
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 20.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 20.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# RING_CLK: SCAN CHAIN 8
set ring_scan_budget [expr {0.3 * $ring_clk_period}]
set_input_delay {*}$ring -max $ring_scan_budget [get_ports {scan_in[8]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring -max $ring_scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[8]}]

# RING_CLK: RESET
set_input_delay {*}$ring -max 0.0 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0.0 [get_ports ring_rst_n]

# TCK: TAP
# TDO is launched on the falling edge of tck and taken by the next device on the rising edge.
set test [at_mean_arrival tck]
set_input_delay {*}$test -max 40.0 [get_ports {tms tdi trst_n}]
set_input_delay {*}$test -min 0.0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$test -max 40.0 [get_ports tdo]
set_output_delay {*}$test -min 0.0 [get_ports tdo]

# ASYNCHRONOUS RESETS
# rst_n comes at any time and is released through two-stage synchronizers, so its paths keep only a bound of one core period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizers absorb a change of rst_n close to the clock edge, so no hold check applies to it.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n comes at any time and is released through a two-stage synchronizer, so its paths keep only a bound of one ring period.
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
# The synchronizer absorbs a change of ring_rst_n close to the clock edge, so no hold check applies to it.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS
set ring_bound [expr {min($clk_period, $ring_clk_period)}]
set test_bound [expr {min($clk_period, $tck_period)}]
set result_bound $clk_period
# Ring requests and their held address and data are taken in clk through a two-stage synchronizer, so only a bound of the shorter period is kept.
set_max_delay -ignore_clock_latency $ring_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# The ring clocks are asynchronous and the synchronizers absorb any change near an edge, so no hold check applies.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge, ready and held read data go back to ring_clk through two-stage synchronizers, and the core reset clears the ready synchronizer while its input is low, so only a bound is kept.
set_max_delay -ignore_clock_latency $ring_bound -from [get_clocks clk] -to [get_clocks ring_clk]
# The ring clocks are asynchronous and the synchronizers absorb any change near an edge. The core reset is released at the ready synchronizer while cfg_ready has been low for 32 core cycles, so a release near an edge loads the same low value. No hold or removal check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The MBIST request is a level held for one TCK period after Update-DR and is taken in clk through a two-stage synchronizer, so only a bound of the shorter period is kept.
set_max_delay -ignore_clock_latency $test_bound -from [get_clocks tck] -to [get_clocks clk]
# tck is asynchronous to clk and the synchronizers absorb any change near an edge, so no hold check applies.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# The MBIST result is taken into tck through one two-stage synchronizer for all ten bits. Done
# rises four core periods after the fail bits are written. A core reset clears done at once and
# the fail bits at least five core periods later, and done's clear reaches the synchronizer within
# three (the reset's bound, its recovery path and this bound). With a bound of one core period
# and the spread of both clock trees (0.75 ns each at most), more than one and a half core periods
# of that order remain either way, so a capture never pairs done with fail bits that still change.
set_max_delay -ignore_clock_latency $result_bound -from [get_clocks clk] -to [get_clocks tck]
# tck is asynchronous to clk and the synchronizers absorb any change near an edge, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
