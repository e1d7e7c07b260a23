source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/handoff.tcl
set_thread_count $thread_count

if {[info exists ::env(ECO_FROM)]} {
  set source_stage $::env(ECO_FROM)
} else {
  set source_stage finish
}
load_stage $level $source_stage
if {![[ord::get_db_block] designIsRouted]} {
  error "$source_stage.odb is not routed"
}
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]
set block [ord::get_db_block]

# PARASITICS
# Sign-off's own SPEF files, one a corner and named after the corner's Liberty, are used when
# ECO_PARASITICS names their folder. Otherwise the database is extracted here.
if {[info exists ::env(ECO_PARASITICS)]} {
  foreach corner $corners {
    set spef $::env(ECO_PARASITICS)/$corner_name($corner).spef
    if {![file exists $spef]} {
      error "no parasitics for $corner: $spef"
    }
    read_spef -corner $corner $spef
  }
} else {
  extract_corners [stage_file $level eco_before]
}
report_corners $level eco_before

# SNAPSHOT
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]
  }
  return [lsort $pins]
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

remove_fillers
array set before {}
foreach net [signal_nets $block] {
  set before([$net getName]) [net_signature $net]
}
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# REPAIR
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed_before($name)] && [$inst getPlacementStatus] eq "PLACED" &&
      $placed_before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net whose pins changed or moved are removed, so that the router builds them
# afresh from the new guides.
set changed 0
foreach net [signal_nets $block] {
  set name [$net getName]
  if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco: $changed nets changed"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ROUTE
# Rerouted long nets can break the antenna rule again, so repair and routing repeat. Each
# route has a time limit, because a patch in a crowded channel can restart without end.
set route_time_limit 1200
for {set round 1} {$round <= 3} {incr round} {
  repair_antennas $antenna_diode -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1 \
    -droute_time_limit $route_time_limit
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "eco round $round: $antennas antenna violations"
  if {$antennas == 0} {
    break
  }
}

# FILLERS
filler_placement $filler_cells
connect_supplies
check_placement -verbose
write_stage $level eco

# HAND-OFF
write_netlists $level
copy_constraints $level
merge_gds $level eco
extract_corners [stage_file $level $level]
report_corners $level eco
