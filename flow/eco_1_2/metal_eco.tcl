# START DATABASE
# Release 1.1's finished database of the level, rebuilt from its own commit under start/.
proc start_file {level name} {
  global build_root
  return [file join $build_root start build $level $name]
}

proc load_start {level} {
  global dont_use rc_rules
  set path [start_file $level finish.odb]
  if {![file exists $path]} {
    error "metal ECO: no start database $path"
  }
  read_db $path
  read_libraries $level
  set_extraction_rules_file -flow $rc_rules
  read_wire_values
  set_dont_use $dont_use
  if {![[ord::get_db_block] designIsRouted]} {
    error "metal ECO: $path is not routed"
  }
}

# The start's own extraction, written by its finish stage with the corner scales applied.
proc read_start_parasitics {level} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner [start_file $level ${level}_$corner.spef]
  }
}

proc eco_slacks {} {
  global corners
  set slacks {}
  foreach corner $corners {
    lappend slacks $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
  }
  return $slacks
}

# SNAPSHOT
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc eco_signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

proc eco_snapshot {block} {
  global eco_start_cell eco_start_net
  array unset eco_start_cell
  array unset eco_start_net
  foreach inst [$block getInsts] {
    set eco_start_cell([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [eco_signal_nets $block] {
    set eco_start_net([$net getName]) [eco_net_pins $net]
  }
}

proc eco_changed_nets {block} {
  global eco_start_net
  set nets {}
  foreach net [eco_signal_nets $block] {
    set name [$net getName]
    if {![info exists eco_start_net($name)] || $eco_start_net($name) ne [eco_net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# EDITS
# Every edit moves a pin from one net to another. The log lists them for the stage's report.
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $name"
  }
  return $inst
}

proc eco_connect {inst pin net} {
  global eco_edits
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal ECO: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]

  # Spares and their ties are dont_touch, which stops any reconnection. It is lifted for the
  # edit alone.
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  set new_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
  lappend eco_edits [list [$inst getName] $pin $old_name $new_name]
}

proc eco_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc eco_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_box_distance {x y box} {
  lassign $box x0 y0 x1 y1
  set near_x [expr {min(max($x, $x0), $x1)}]
  set near_y [expr {min(max($y, $y0), $y1)}]
  return [expr {hypot($near_x - $x, $near_y - $y)}]
}

# CLOCK LEAVES
# Every net of the clock's tree, whether a clock gate lies on its way from the port, whether
# it feeds registers directly, and the centre of the cell that drives it.
proc eco_clock_nets {block clock} {
  global eco_clock_net
  array unset eco_clock_net
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "metal ECO: no port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[info exists eco_clock_net([$net getName])]} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output {}
      if {[regexp {^sg13g2_buf_\d+$} $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend queue [list [[$inst findITerm GCLK] getNet] 1]
        continue
      } elseif {[regexp {^sg13g2_s?df} $master]} {
        incr registers
      }
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $gated]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [eco_pin_point $iterm]
      }
    }
    set eco_clock_net([$net getName]) [list $net $gated $registers $driver]
  }
}

# The length of a clock stub from a leaf's driver to (x, y), along the axes.
proc eco_stub {net x y} {
  global eco_clock_net
  set driver [lindex $eco_clock_net([$net getName]) 3]
  if {$driver eq {}} {
    return Inf
  }
  lassign $driver driver_x driver_y
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}

proc eco_gated {net} {
  global eco_clock_net
  set name [$net getName]
  if {![info exists eco_clock_net($name)]} {
    return -1
  }
  return [lindex $eco_clock_net($name) 1]
}

# The ungated leaf with room under the fanout limit whose driver is nearest to (x, y), within
# reach, or {}.
proc eco_nearest_free_leaf {x y reach} {
  global eco_clock_net eco_fanout
  set best {}
  set best_distance Inf
  foreach name [lsort [array names eco_clock_net]] {
    lassign $eco_clock_net($name) net gated registers
    if {$gated || $registers == 0 || [eco_loads $net] >= $eco_fanout || [eco_port_leaf $net]} {
      continue
    }
    set distance [eco_stub $net $x $y]
    if {$distance <= $reach && $distance < $best_distance} {
      set best_distance $distance
      set best [list $net $distance]
    }
  }
  return $best
}

# A tie net of the spare cluster with room under the fanout limit.
proc eco_cluster_tie {block cluster} {
  global eco_fanout
  foreach net [$block getNets] {
    if {[string match ${cluster}_low* [$net getName]] && [eco_loads $net] < $eco_fanout} {
      return $net
    }
  }
  return NULL
}

# The nearest tie net of any spare cluster with room for the given pins.
proc eco_nearest_tie {block x y pins} {
  global eco_fanout
  set best NULL
  set best_distance Inf
  foreach net [$block getNets] {
    if {![regexp {^spare_\d+_low\d+$} [$net getName]] || [eco_loads $net] + $pins > $eco_fanout} {
      continue
    }
    set box [$net getTermBBox]
    set distance [eco_box_distance $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

# Leaves that clock a register fed from an input port through buffers alone. A spare's clock
# stub there delays the capture clock and takes the port's hold margin.
proc eco_port_leaves {block clocks} {
  global eco_port_leaf
  array unset eco_port_leaf
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clocks ||
        [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
      lassign [lindex $queue 0] net depth
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "D"} {
          set clock_net [[$inst findITerm CLK] getNet]
          if {$clock_net ne "NULL"} {
            set eco_port_leaf([$clock_net getName]) 1
          }
        } elseif {[regexp {^sg13g2_(buf|dlygate|dlyb)} $master] && $depth < 4} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [list [$output getNet] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
}

proc eco_port_leaf {net} {
  global eco_port_leaf
  return [info exists eco_port_leaf([$net getName])]
}

# SPARE FLOP CLOCKS
# A spare flop keeps a clock only from an ungated leaf whose driver is within reach along the
# axes, so that a fix on the free-running clock can use it, and never from a port register's
# leaf. A longer stub made a spare flop the latest sink of the top's tree. Any other spare
# flop has its clock pin tied low until a fix takes it.
proc eco_spare_clocks {block clock reach used} {
  global eco_spare_report
  set units [$block getDbUnitsPerMicron]
  eco_clock_nets $block $clock
  eco_port_leaves $block {clk ring_clk tck}
  set kept 0
  set moved 0
  set tied 0
  set eco_spare_report {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set name [$inst getName]
    if {![regexp {^(spare_\d+)_flop$} $name -> cluster] || $name in $used} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    lassign [eco_pin_point $clock_pin] x y
    set before [expr {$net eq "NULL" ? "-" : [$net getName]}]
    if {$net ne "NULL" && [eco_gated $net] == 0 && ![eco_port_leaf $net] &&
        [eco_stub $net $x $y] <= $reach * $units} {
      incr kept
      lappend eco_spare_report [list $name $before kept $before [expr {[eco_stub $net $x $y] / $units}]]
      continue
    }
    set leaf [eco_nearest_free_leaf $x $y [expr {$reach * $units}]]
    if {$leaf ne {}} {
      lassign $leaf leaf_net distance
      eco_connect $inst CLK $leaf_net
      incr moved
      lappend eco_spare_report [list $name $before leaf [$leaf_net getName] [expr {$distance / $units}]]
      continue
    }
    set tie [eco_cluster_tie $block $cluster]
    if {$tie eq "NULL"} {
      set tie [eco_nearest_tie $block $x $y 1]
    }
    if {$tie eq "NULL"} {
      error "metal ECO: no tie with room for $name/CLK"
    }
    eco_connect $inst CLK $tie
    incr tied
    lappend eco_spare_report [list $name $before tied [$tie getName] 0.0]
  }
  puts "metal ECO: spare flops: $kept kept on ungated leaves, $moved moved to an ungated leaf within\
    $reach um, $tied tied"
}

# SCAN
# A register outside the chains moves onto the nearest spare scan flop, which takes its
# clock, reset, data and output nets and is stitched in ahead of a chain register on the same
# clock leaf. The old register stays placed, its inputs tied and its output open. The two cells
# then swap names, because the equivalence checks pair registers by name: under its own name
# the dead register would stand for the live one.
proc eco_scan_register {block name} {
  global eco_fanout eco_renamed
  set units [$block getDbUnitsPerMicron]
  set old [eco_inst $name]
  set clock_net [[$old findITerm CLK] getNet]
  set reset_net [[$old findITerm RESET_B] getNet]
  set data_net [[$old findITerm D] getNet]
  set output_net [[$old findITerm Q] getNet]
  foreach net [list $clock_net $reset_net $data_net $output_net] {
    if {$net eq "NULL"} {
      error "metal ECO: $name has an open pin"
    }
  }

  # The chain register on the same leaf whose scan input is nearest, and the net that feeds it.
  lassign [eco_pin_point [$old findITerm CLK]] x y
  set next {}
  set next_distance Inf
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    set scan_in [$inst findITerm SCD]
    if {$inst eq $old || $scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set scan_net [$scan_in getNet]
    if {[string match spare_* [$inst getName]] || [regexp {^spare_\d+_low\d+$} [$scan_net getName]] ||
        [eco_loads $scan_net] >= $eco_fanout} {
      continue
    }
    lassign [eco_pin_point $scan_in] next_x next_y
    set distance [expr {hypot($next_x - $x, $next_y - $y)}]
    if {$distance < $next_distance} {
      set next_distance $distance
      set next $inst
    }
  }
  if {$next eq {}} {
    error "metal ECO: no chain register on the leaf of $name"
  }
  set scan_net [[$next findITerm SCD] getNet]
  set enable_net [[$next findITerm SCE] getNet]

  # The nearest spare flop.
  set spare {}
  set spare_distance Inf
  foreach inst [$block getInsts] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} {
      continue
    }
    lassign [eco_pin_point [$inst findITerm CLK]] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$distance < $spare_distance} {
      set spare_distance $distance
      set spare $inst
    }
  }
  if {$spare eq {}} {
    error "metal ECO: no spare flop for $name"
  }

  # The scan enable of the chain register, or where that net is full, the nearest one with room.
  if {[eco_loads $enable_net] >= $eco_fanout} {
    lassign [eco_pin_point [$spare findITerm SCE]] spare_x spare_y
    set enable_net {}
    set enable_distance Inf
    foreach net [$block getNets] {
      if {[regexp {^spare_\d+_low\d+$} [$net getName]] || [eco_loads $net] >= $eco_fanout} {
        continue
      }
      set drives_enable 0
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SCE" && [regexp {^sg13g2_sdf} [[[$iterm getInst] getMaster] getName]]} {
          set drives_enable 1
          break
        }
      }
      if {!$drives_enable} {
        continue
      }
      set box [$net getTermBBox]
      set distance [eco_box_distance $spare_x $spare_y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      if {$distance < $enable_distance} {
        set enable_distance $distance
        set enable_net $net
      }
    }
    if {$enable_net eq {}} {
      error "metal ECO: no scan enable net with room for $name"
    }
  }

  # The old register's pins are freed first, so that the tie counts its room.
  eco_connect $old Q NULL
  eco_connect $old D NULL
  eco_connect $old CLK NULL
  eco_connect $old RESET_B NULL
  foreach pin {D SCD SCE RESET_B CLK} {
    eco_connect $spare $pin NULL
  }
  eco_connect $spare D $data_net
  eco_connect $spare RESET_B $reset_net
  eco_connect $spare CLK $clock_net
  eco_connect $spare SCE $enable_net
  eco_connect $spare SCD $scan_net
  eco_connect $spare Q $output_net
  eco_connect $next SCD $output_net
  lassign [eco_pin_point [$old findITerm D]] old_x old_y
  set tie [eco_nearest_tie $block $old_x $old_y 3]
  if {$tie eq "NULL"} {
    error "metal ECO: no tie with room for the inputs of $name"
  }
  foreach pin {D CLK RESET_B} {
    eco_connect $old $pin $tie
  }
  set spare_name [$spare getName]
  $old rename ${spare_name}_swap
  $spare rename $name
  $old rename $spare_name
  lappend eco_renamed $name $spare_name
  puts [format "metal ECO: %s moves onto %s, %.1f um away, ahead of %s on %s; the two swap names" $name \
    $spare_name [expr {$spare_distance / $units}] [$next getName] [$clock_net getName]]
  return $spare_name
}

# GRID
# Shapes added to a supply net's special wiring: eco_strap NET LAYER x0 y0 x1 y1 (um).
proc eco_strap {block net_name layer_name x0 y0 x1 y1} {
  global eco_grid_shapes
  set units [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$net eq "NULL" || $layer eq "NULL"} {
    error "metal ECO: no net $net_name or layer $layer_name"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
    [expr {round($x1 * $units)}] [expr {round($y1 * $units)}] STRIPE
  incr eco_grid_shapes
}

# ROUTE
proc eco_router_markers {report} {
  if {![file exists $report]} {
    error "metal ECO: the router wrote no marker report $report"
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

# No diode may be added, so an antenna violation stops the stage.
proc eco_route {level block} {
  global reports
  set rerouted [eco_changed_nets $block]
  foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  file delete -force $reports/eco_drc.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -or_seed 1 -verbose 1 -droute_time_limit 1800
  set markers [eco_router_markers $reports/eco_drc.rpt]
  set antennas [check_antennas -report_file $reports/eco_antennas.rpt]
  puts "metal ECO route: [llength $rerouted] nets rerouted, $markers markers, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "metal ECO: $markers router markers and $antennas antenna violations"
  }
  return $rerouted
}

# REPORT
# Any start cell that is gone, moved, flipped or resized stops the stage: the change is
# metal only. Only the names that the scan move swapped may stand on other cells. The list
# for the frozen check holds those names, since no cell is removed.
proc eco_report {level block slacks_before slacks_after rerouted} {
  global eco_start_cell eco_edits eco_spare_report eco_used reports eco_grid_shapes eco_renamed
  set changed {}
  array set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set present($name) 1
    if {![info exists eco_start_cell($name)]} {
      lappend changed "added $name"
    } elseif {$eco_start_cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] &&
              $name ni $eco_renamed} {
      lappend changed "changed $name"
    }
  }
  set removed {}
  foreach name [array names eco_start_cell] {
    if {![info exists present($name)]} {
      lappend removed $name
    }
  }
  set stream [open [stage_file $level eco_removed.txt] w]
  puts $stream "# removed by the metal ECO, or swapped in name with another start cell"
  foreach name [lsort [concat $removed $eco_renamed]] {
    puts $stream $name
  }
  close $stream

  set stream [open $reports/metal_eco.rpt w]
  puts $stream "cells added, moved or resized: [llength $changed]"
  puts $stream "cells removed: [llength $removed]"
  puts $stream "names swapped: $eco_renamed"
  puts $stream "pins reconnected: [llength $eco_edits]"
  puts $stream "nets rerouted: [llength $rerouted]"
  puts $stream "grid shapes added: $eco_grid_shapes"
  puts $stream "spares used: $eco_used"
  puts $stream ""
  puts $stream [format "%-8s %-6s %10s %10s" corner check before after]
  foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner setup $setup $setup_after]
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner hold $hold $hold_after]
  }
  puts $stream ""
  puts $stream "spare flop clocks: flop, clock net before, action, clock net after, distance um"
  foreach row $eco_spare_report {
    puts $stream [format "%-16s %-28s %-6s %-28s %6.1f" {*}$row]
  }
  puts $stream ""
  puts $stream "pins reconnected: cell, pin, net before, net after"
  foreach row $eco_edits {
    puts $stream [join $row " "]
  }
  puts $stream ""
  puts $stream "nets rerouted:"
  foreach net [lsort [lmap net $rerouted {$net getName}]] {
    puts $stream $net
  }
  close $stream
  puts "metal ECO: [llength $changed] cells added or changed, [llength $removed] removed,\
    [llength $eco_edits] pins reconnected, [llength $rerouted] nets rerouted"
  if {[llength $changed] > 0 || [llength $removed] > 0} {
    error "metal ECO: cells changed: [lrange [concat $changed $removed] 0 9]"
  }
}
