source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/corners.tcl
source flow/common/tree_procs.tcl
source flow/common/spares.tcl
set level nanay_srch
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

# CLOCK TREES
# Liberty's fanout limit of 8 holds on the clock trees too. The slices' timing views carry
# their own clock insertion delay, which the tree builder balances the top's registers against.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.15
foreach port {clk ring_clk tck} {
  buffer_bare_clock $port sg13g2_buf_8
}

# SPARE FLOP CLOCKS
set reports [report_directory $level]
spare_clocks [ord::get_db_block]

# TIMING REPAIR
read_tree_constraints $level
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
write_stage $level cts

report_corners $level cts
report_clock_skew -include_internal_latency -digits 3

# SLICE BALANCE
# Each slice's clock pin latency plus its own insertion delay, against the top's registers.
set reports [report_directory $level]
foreach corner $corners {
  report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 3 \
    > $reports/cts_latency_clk_$corner.rpt
}
