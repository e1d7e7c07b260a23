# START DATABASE
# Release 1.0's routed database of the level, rebuilt from its own commit under base/.
proc base_file {level name} {
  global build_root
  return [file join $build_root base build $level $name]
}

proc load_base {level} {
  global dont_use rc_rules
  set path [base_file $level route.odb]
  if {![file exists $path]} {
    error "patch: no start database $path"
  }
  read_db $path
  read_libraries $level
  set_extraction_rules_file -flow $rc_rules
  read_wire_values
  set_dont_use $dont_use
  if {![[ord::get_db_block] designIsRouted]} {
    error "patch: $path is not routed"
  }
}

# The start's own extraction, written by its route stage with the corner scales applied.
proc read_base_parasitics {level} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner [base_file $level route_$corner.spef]
  }
}

proc corner_slacks {} {
  global corners
  set slacks {}
  foreach corner $corners {
    lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

# SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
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

proc snapshot_start {block} {
  global start_cell start_net
  array unset start_cell
  array unset start_net
  foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [signal_nets $block] {
    set start_net([$net getName]) [net_pins $net]
  }
}

# Start cells that are still there and not moved, resized or flipped.
proc start_cells {block} {
  global start_cell
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start_cell($name)] &&
        $start_cell($name) eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc changed_nets {block} {
  global start_net
  set nets {}
  foreach net [signal_nets $block] {
    set name [$net getName]
    if {![info exists start_net($name)] || $start_net($name) ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# EDITS
# The generator writes its edits as calls of these procedures, each of which stops the stage
# on a name that the database does not hold.
proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc patch_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc patch_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc patch_cell {name master} {
  global patch_added
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no master $master"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    error "patch: cell $name exists already"
  }
  odb::dbInst_create [ord::get_db_block] $cell $name
  lappend patch_added $name
}

proc patch_connect {cell pin net} {
  set iterm [[patch_inst $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: cell $cell has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [patch_find_net $net]
}

proc patch_port {port net} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "patch: no port $port"
  }
  $bterm disconnect
  $bterm connect [patch_find_net $net]
}

proc patch_remove {cell} {
  odb::dbInst_destroy [patch_inst $cell]
}

proc patch_drop {net} {
  set net [patch_find_net $net]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    error "patch: net [$net getName] is still connected"
  }
  odb::dbNet_destroy $net
}

# A new register takes its clock when it is placed, from the nearest register of its clock.
proc patch_clock {cell candidates} {
  global patch_clocks
  lappend patch_clocks [list $cell $candidates]
}

# FUNCTIONAL PATCH
# The generator compares the start's netlist, the new one and the database's own, and writes
# the edits. Its summary goes to the stage's report.
proc functional_patch {level} {
  global platform_dir corner_name patch_added patch_clocks reports
  set patch_added {}
  set patch_clocks {}
  set database_netlist [stage_file $level patch_start.v]
  write_verilog $database_netlist
  set masters [stage_file $level patch_masters.txt]
  set stream [open $masters w]
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      foreach mterm [$master getMTerms] {
        puts $stream "[$master getName] [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
      }
    }
  }
  close $stream
  set edits [stage_file $level patch_edits.tcl]
  exec python3 flow/common/eco_patch.py --old [base_file $level synth.v] \
    --new [stage_file $level synth.v] --database $database_netlist --masters $masters \
    --liberty $platform_dir/lib/sg13g2_stdcell_$corner_name(slow).lib \
    --edits $edits --summary $reports/patch_generator.rpt >@ stdout 2>@ stderr
  source $edits
  puts "patch: [llength $patch_added] cells added by the functional patch"
}

# PLACEMENT OF NEW CELLS
proc pin_centroid {inst {skip {}}} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in $skip} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} {
        continue
      }
      set box [$cell getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Cells that connect only to other new cells wait until a neighbour is placed, so a chain of
# new gates grows from its placed ends.
proc place_new_cells {block} {
  global patch_clocks
  set waiting {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      lappend waiting $inst
    }
  }
  array set clock_of {}
  foreach entry $patch_clocks {
    set clock_of([lindex $entry 0]) [lindex $entry 1]
  }
  while {[llength $waiting] > 0} {
    set left {}
    set placed {}
    foreach inst $waiting {
      set point [pin_centroid $inst CLK]
      if {$point eq {}} {
        lappend left $inst
      } else {
        lappend placed $inst $point
      }
    }
    if {[llength $placed] == 0} {
      error "patch: [llength $left] new cells connect to no placed cell"
    }
    foreach {inst point} $placed {
      $inst setLocation {*}$point
      $inst setPlacementStatus PLACED
    }
    set waiting $left
  }

  foreach entry $patch_clocks {
    lassign $entry name candidates
    set inst [patch_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach candidate $candidates {
      lassign [[patch_inst $candidate] getLocation] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    set net [[[patch_inst $best] findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    puts "patch: new register $name clocked from [$net getName] beside $best"
  }
}

# Only cells that are not start cells move: the start cells are locked around each legalization.
proc lock_start {block} {
  global locked
  set locked {}
  foreach inst [start_cells $block] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}

proc unlock_start {} {
  global locked
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set locked {}
}

proc legalize_new_cells {block} {
  lock_start $block
  detailed_placement
  unlock_start
}

# REPAIR
# Start cells and the start nets that kept their pins are held, so that repair sizes and
# buffers only what the patch added.
proc hold_start {block} {
  global held
  set held {}
  foreach inst [start_cells $block] {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
  array set changed {}
  foreach net [changed_nets $block] {
    set changed([$net getName]) 1
  }
  foreach net [signal_nets $block] {
    if {![info exists changed([$net getName])] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}

proc release_start {} {
  global held
  foreach object $held {
    $object setDoNotTouch 0
  }
  set held {}
}

# ROUTE
proc router_markers {report} {
  if {![file exists $report]} {
    error "patch: the router wrote no marker report $report"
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

# Rerouted nets can break the antenna rule again, so repair and routing repeat, each route
# with a time limit, since a patch in a crowded spot can restart without end.
proc route_patch {level block changed} {
  global antenna_diode reports
  if {$changed == 0} {
    puts "patch: no net changed, nothing to route"
    return
  }
  set route_time_limit 1200
  for {set round 1} {1} {incr round} {
    lock_start $block
    repair_antennas $antenna_diode -ratio_margin 30
    unlock_start
    file delete -force $reports/patch_drc.rpt
    detailed_route -output_drc $reports/patch_drc.rpt -or_seed 1 -verbose 1 \
      -droute_time_limit $route_time_limit
    set antennas [check_antennas -report_file $reports/patch_antennas.rpt]
    set markers [router_markers $reports/patch_drc.rpt]
    puts "patch route round $round: $markers markers, $antennas antenna violations"
    if {$markers == 0 && $antennas == 0} {
      return
    }
    if {$round >= 3} {
      error "patch: $markers markers and $antennas antenna violations left after three rounds"
    }
  }
}

# REPORT
proc write_patch_report {level block slacks_before slacks_after rerouted} {
  global start_cell reports
  set added {}
  set resized {}
  set moved {}
  array set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set present($name) 1
    if {![info exists start_cell($name)]} {
      lappend added $name
      continue
    }
    lassign $start_cell($name) master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [array names start_cell] {
    if {![info exists present($name)]} {
      lappend removed $name
    }
  }
  array set kinds {}
  foreach name $added {
    set master [[[$block findInst $name] getMaster] getName]
    incr kinds($master)
  }

  set stream [open $reports/patch.rpt w]
  puts $stream "cells added: [llength $added]"
  puts $stream "cells removed: [llength $removed]"
  puts $stream "cells resized: [llength $resized]"
  puts $stream "start cells moved: [llength $moved]"
  puts $stream "nets rerouted: $rerouted"
  puts $stream ""
  puts $stream [format "%-8s %-6s %10s %10s" corner check before after]
  foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner setup $setup $setup_after]
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner hold $hold $hold_after]
  }
  puts $stream ""
  foreach master [lsort [array names kinds]] {
    puts $stream "added $kinds($master) $master"
  }
  foreach name [lsort $removed] {
    puts $stream "removed $name [lindex $start_cell($name) 0]"
  }
  foreach name [lsort $resized] {
    puts $stream "resized $name [lindex $start_cell($name) 0] -> [[[$block findInst $name] getMaster] getName]"
  }
  foreach name [lsort $moved] {
    puts $stream "moved $name"
  }
  close $stream
  puts "patch: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized,\
    [llength $moved] start cells moved, $rerouted nets rerouted"
  if {[llength $moved] > 0} {
    error "patch: start cells moved: [lrange [lsort $moved] 0 9]"
  }
}
