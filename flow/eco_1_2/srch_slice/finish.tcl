source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/handoff.tcl
source flow/common/metal_eco.tcl
set level srch_slice
set_thread_count $thread_count

load_start $level
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]
set block [ord::get_db_block]

# START
read_start_parasitics $level
report_corners $level eco_start
set slacks_before [eco_slacks]
eco_snapshot $block
set eco_edits {}
set eco_used {}
set eco_renamed {}
set eco_grid_shapes 0
set eco_fanout 8                        ;# Liberty's default_max_fanout
set eco_leaf_reach 100.0               ;# um, as for the spares' first hook-up

# SPARE FLOP CLOCKS
global_route -start_incremental
eco_spare_clocks $block clk $eco_leaf_reach {}

# GRID
source flow/$level/grid_eco.tcl

# ROUTE
set rerouted [eco_route $level $block]
connect_supplies
check_placement -verbose
write_stage $level finish

# HAND-OFF
write_netlists $level
copy_constraints $level
merge_gds $level finish
extract_corners [stage_file $level $level]
report_corners $level finish
eco_report $level $block $slacks_before [eco_slacks] $rerouted
