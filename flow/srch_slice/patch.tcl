source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/patch.tcl
set level srch_slice
set_thread_count $thread_count

load_base $level
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]
set block [ord::get_db_block]

# START
read_base_parasitics $level
report_corners $level patch_start
set slacks_before [corner_slacks]
snapshot_start $block

# FUNCTIONAL PATCH
global_route -start_incremental
functional_patch $level

# SPARE CELLS
if {[file exists flow/common/spares.tcl]} {
  source flow/common/spares.tcl
  insert_spares $level
  insert_pin_diodes $level
}
connect_supplies

# PLACEMENT OF NEW CELLS
place_new_cells $block
legalize_new_cells $block
check_placement -verbose

# REPAIR
estimate_parasitics -placement
hold_start $block
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
release_start
connect_supplies
legalize_new_cells $block
check_placement -verbose

# REROUTE
# Nets whose pins changed lose their wires, so that the router builds them afresh.
set rerouted [changed_nets $block]
foreach net $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/patch_congestion.rpt
route_patch $level $block [llength $rerouted]
write_stage $level patch

extract_corners [stage_file $level patch]
report_corners $level patch
write_patch_report $level $block $slacks_before [corner_slacks] [llength $rerouted]
