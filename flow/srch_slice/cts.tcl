source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/corners.tcl
source flow/common/tree_procs.tcl
source flow/common/spares.tcl
set level srch_slice
set_thread_count $thread_count

load_stage $level place
read_constraints $level
unset_case_analysis [get_ports scan_en]
set_route_layers $level
estimate_parasitics -placement

# SCAN ENABLE AND TEST MODE
# Ports under case analysis keep all their loads in repair_design unless asked.
repair_design -case_ports
detailed_placement
require_fanout_tree scan_en 8
require_fanout_tree test_mode 8

# CLOCK TREE
# Liberty's fanout limit of 8 holds on the clock tree too. No buffer distance is given: the
# builder's own spacing made a tree of 10 levels and 1.7 ns on this slice, where 160 um made
# one of 31 levels and 3.0 ns.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
buffer_bare_clock clk sg13g2_buf_8

# SPARE FLOP CLOCKS
set reports [report_directory $level]
spare_clocks [ord::get_db_block]

# TIMING REPAIR
# Port budgets count from the mean clock arrival, which exists only now.
read_tree_constraints $level
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage $level cts

report_corners $level cts
report_clock_skew -digits 3
