source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/spares.tcl
set level srch_slice
set_thread_count $thread_count

read_db [stage_file $level pdn.odb]
read_libraries $level slow
read_constraints $level
read_wire_values
set_dont_use $dont_use
set_routing_layers -signal $route_bottom_layer-[lindex $signal_layers($level) 1]
foreach {layer adjustment} $layer_adjustment {
  if {$layer ne "TopMetal1"} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# PORT BUFFERS
# Every switching port gets its own buffer, so that the far neighbour sees one known load.
buffer_ports

# FIRST PLACEMENT
global_placement -density $place_density

# SCAN CHAINS
source flow/common/scan_stitch.tcl
set block [ord::get_db_block]
set index 0
foreach group [split_by_x [clock_registers $block clk] $scan_chains($level)] {
  stitch_chain $block $index [register_links [safe_end [location_order $group] clk]]
  puts "scan chain $index: [llength $group] registers"
  incr index
}

# PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
require_constrained

# SPARE CELLS
# The spare flops' clocks stay tied until the tree is built, so the check above comes first.
insert_spares $level
connect_supplies
check_placement -verbose
write_stage $level place

# REPORTS
set reports [file dirname [stage_file $level place.odb]]/reports
file mkdir $reports
report_design_area > $reports/place_area.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/place_setup.rpt
report_wns > $reports/place_slack.rpt
report_tns >> $reports/place_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
report_design_area
report_wns
report_tns

# CONGESTION ESTIMATE
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
