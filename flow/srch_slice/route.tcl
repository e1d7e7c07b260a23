source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/spares.tcl
set level srch_slice
set_thread_count $thread_count

load_stage $level cts
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]

# PIN DIODES
# The top's abstract of the slice has no antenna values, so a channel net that reaches a slice
# input can break the rule in the GDS while the top's check passes. Each such input gets a diode.
insert_pin_diodes $level
connect_supplies
check_placement -verbose

# GLOBAL ROUTE
global_route -congestion_report_file $reports/route_congestion.rpt
estimate_parasitics -global_routing
report_corners $level global_route

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

# ANTENNAS
repair_antennas $antenna_diode -ratio_margin 30
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antennas antenna violations"

# The database and DEF come before extraction, which drops the router's patches.
write_stage $level route

extract_corners [stage_file $level route]
report_corners $level route
