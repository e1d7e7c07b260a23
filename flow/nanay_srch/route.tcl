source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
set level nanay_srch
set_thread_count $thread_count

load_stage $level cts
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]
set block [ord::get_db_block]

# SLICE ANTENNA DIODES
# The slice's abstract has no antenna values, so a net across its edge can break the rule in
# the GDS while check_antennas passes. A diode goes beside every slice input and beside every
# gate that a slice drives. The channels between bays have no rows: a pin with no row in reach
# there joins the neighbouring slice across the channel, and its short top-level wire gets none.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_reach [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
set diode_count 0
set diode_skipped 0
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_in_reach {x y} {
  global row_boxes diode_reach
  foreach box $row_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 - $diode_reach && $x <= $x1 + $diode_reach &&
        $y >= $y0 - $diode_reach && $y <= $y1 + $diode_reach} {
      return 1
    }
  }
  return 0
}

proc add_diode {iterm} {
  global block diode_master diode_count diode_skipped
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {int($x)}]
  set y [expr {int($y)}]
  if {![row_in_reach $x $y]} {
    incr diode_skipped
    return
  }
  set inst [odb::dbInst_create $block $diode_master slice_diode_$diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect [$iterm getNet]
  incr diode_count
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "srch_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      add_diode $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          add_diode $load
        }
      }
    }
  }
}
puts "slice antenna diodes: $diode_count placed, $diode_skipped pins without a row in reach"
connect_supplies
detailed_placement -max_displacement 60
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
proc router_markers {report} {
  if {![file exists $report]} {
    error "route: the router wrote no marker report $report"
  }
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $file
  return $count
}

file delete -force $reports/route_drc.rpt
detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
set markers [router_markers $reports/route_drc.rpt]
puts "route: $markers markers, $antennas antenna violations"

# The router checks antennas only once its markers are gone, so a marker that it leaves
# behind leaves every antenna unrepaired too. Repair and routing then repeat on the routed
# database, with a time limit, since a patch in a crowded spot can restart without end.
for {set round 1} {$markers > 0 || $antennas > 0} {incr round} {
  if {$round > 3} {
    error "route: $markers markers and $antennas antenna violations left after three more rounds"
  }
  repair_antennas $antenna_diode -ratio_margin 30
  file delete -force $reports/route_drc.rpt
  detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1 -droute_time_limit 1200
  set antennas [check_antennas -report_file $reports/route_antennas.rpt]
  set markers [router_markers $reports/route_drc.rpt]
  puts "route round $round: $markers markers, $antennas antenna violations"
}

# The database and DEF come before extraction, which drops the router's patches.
write_stage $level route

extract_corners [stage_file $level route]
report_corners $level route
