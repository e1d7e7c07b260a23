# START DATABASE
# The released finished database of the level, rebuilt from its own commit under start/.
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

# LOOKUPS
# A named start net must still have the driver that the edit was written against, so that a
# start built from other sources stops the stage instead of being wired wrongly.
proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no cell $name"
  }
  return $inst
}

proc eco_net {name driver} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO: no net $name"
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  if {$drivers ne [list $driver]} {
    error "metal ECO: net $name is driven by {$drivers}, not $driver"
  }
  return $net
}

proc eco_pin_net {inst_name pin} {
  set iterm [[eco_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal ECO: $inst_name/$pin is open"
  }
  return [$iterm getNet]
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

# EDITS
# Every edit moves a pin from one net to another. The log lists them for the stage's report.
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

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "metal ECO: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

# A spare gate is taken whole: its inputs leave their tie and its output gets a net of its own.
proc eco_take_spare {name output net_name} {
  global eco_used
  set inst [eco_inst $name]
  if {![string match spare_* $name]} {
    error "metal ECO: $name is not a spare cell"
  }
  set out [$inst findITerm $output]
  if {[$out getNet] ne "NULL"} {
    error "metal ECO: spare $name is in use already"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      eco_connect $inst [[$iterm getMTerm] getName] NULL
    }
  }
  set net [eco_new_net $net_name]
  eco_connect $inst $output $net
  lappend eco_used $name
  return $net
}

# The leaf of a reset tree with room for the given loads nearest to (x, y): the tree is every
# net reached from the root net through buffers alone.
proc eco_reset_leaf {root x y loads} {
  global eco_fanout
  set best NULL
  set best_distance Inf
  set queue [list $root]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set resets 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "RESET_B"} {
        incr resets
      } elseif {[$iterm isOutputSignal]} {
        lassign [eco_pin_point $iterm] driver_x driver_y
      }
    }
    if {$resets == 0 || [eco_loads $net] + $loads > $eco_fanout} {
      continue
    }
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq "NULL"} {
    error "metal ECO: no leaf of [$root getName] with room for $loads loads"
  }
  return $best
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
# Any start cell that is gone, moved, flipped or resized stops the stage: the change is metal
# only.
proc eco_report {level block slacks_before slacks_after rerouted} {
  global eco_start_cell eco_edits eco_used reports
  set changed {}
  array set present {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set present($name) 1
    if {![info exists eco_start_cell($name)]} {
      lappend changed "added $name"
    } elseif {$eco_start_cell($name) ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed "changed $name"
    }
  }
  foreach name [array names eco_start_cell] {
    if {![info exists present($name)]} {
      lappend changed "removed $name"
    }
  }

  set stream [open $reports/metal_eco.rpt w]
  puts $stream "cells added, removed, moved or resized: [llength $changed]"
  puts $stream "pins reconnected: [llength $eco_edits]"
  puts $stream "nets rerouted: [llength $rerouted]"
  puts $stream "spares used: $eco_used"
  puts $stream ""
  puts $stream [format "%-8s %-6s %10s %10s" corner check before after]
  foreach {corner setup hold} $slacks_before {corner_after setup_after hold_after} $slacks_after {
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner setup $setup $setup_after]
    puts $stream [format "%-8s %-6s %10.3f %10.3f" $corner hold $hold $hold_after]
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
  puts "metal ECO: [llength $changed] cells added or changed, [llength $eco_edits] pins reconnected,\
    [llength $rerouted] nets rerouted"
  if {[llength $changed] > 0} {
    error "metal ECO: cells changed: [lrange $changed 0 9]"
  }
}
