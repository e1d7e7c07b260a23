# SPARE CELLS
# The top bay's thin strips between SRAMs spread a cluster further, so its lattice is finer.
array set spare_hole {srch_slice 112.0 nanay_srch 104.0}   ;# um, largest empty circle of the lattice
set spare_tie sg13g2_tielo
set spare_tie_fanout 8                 ;# Liberty's default_max_fanout
set spare_kinds {
  flop  sg13g2_sdfrbpq_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  nand2 sg13g2_nand2_1
  nor2  sg13g2_nor2_1
  buf   sg13g2_buf_1
  inv   sg13g2_inv_1
}
set spare_row_step 20.0               ;# um, between the row points that keep a lattice point
set spare_clock clk
set spare_leaf_reach 100.0             ;# um, leaf driver to flop along the axes

# Slice inputs that the neighbouring slice drives across the top's channels.
set channel_inputs {bcast_in_* grant_in_* result_in_* room_in result_out_ready scan_in*}
set pin_diode sg13g2_antennanp

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    return 0
  }
  return [expr {![string match sg13g2_fill* [$master getName]] &&
                ![string match sg13g2_decap* [$master getName]] &&
                [$master getName] ne $::pin_diode}]
}

# FREE SITES
# Each row height keeps its free gaps as two sorted lists of starts and ends, in DBU.
proc spare_free_rows {block} {
  global spare_rows
  array unset spare_rows
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [[$blockage getBBox] getBox]
      lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  array set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    lappend segments($y) [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] [$box yMax]]
  }
  set heights [lsort -integer [array names segments]]
  set base [lindex $heights 0]
  set pitch [expr {[lindex $segments($base) 0 4] - $base}]
  array set taken {}
  foreach box $occupied {
    lassign $box x0 y0 x1 y1
    set last [expr {($y1 - $base + $pitch - 1) / $pitch - 1}]
    for {set k [expr {max(0, ($y0 - $base) / $pitch)}]} {$k <= $last} {incr k} {
      lappend taken([expr {$base + $k * $pitch}]) [list $x0 $x1]
    }
  }

  foreach y [array names segments] {
    set busy [lsort -integer -index 0 [expr {[info exists taken($y)] ? $taken($y) : {}}]]
    set starts {}
    set ends {}
    foreach segment [lsort -integer -index 0 $segments($y)] {
      lassign $segment left right site orient
      set cursor $left
      foreach interval $busy {
        lassign $interval a b
        if {$b <= $cursor || $a >= $right} {
          continue
        }
        if {$a > $cursor} {
          lappend starts $cursor
          lappend ends $a
        }
        set cursor [expr {max($cursor, $b)}]
      }
      if {$cursor < $right} {
        lappend starts $cursor
        lappend ends $right
      }
      set spare_rows($y,origin) $left
      set spare_rows($y,site) $site
      set spare_rows($y,orient) $orient
    }
    set spare_rows($y,starts) $starts
    set spare_rows($y,ends) $ends
  }
  set spare_rows(heights) $heights
}

# The free site of the given width whose centre is nearest to (x, y), as {distance row_y index
# place}, or {} when no row has one.
proc spare_find_site {width x y} {
  global spare_rows
  set height [expr {[lindex $spare_rows(heights) 1] - [lindex $spare_rows(heights) 0]}]
  set best {}
  set best_distance Inf
  foreach reach {60000 400000 100000000} {
    foreach row_y $spare_rows(heights) {
      set dy [expr {abs($row_y + $height / 2 - $y)}]
      if {$dy > $reach || $dy >= $best_distance} {
        continue
      }
      set origin $spare_rows($row_y,origin)
      set site $spare_rows($row_y,site)
      set index 0
      foreach start $spare_rows($row_y,starts) end $spare_rows($row_y,ends) {
        if {$end - $start >= $width} {
          set left [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
          set want [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
          set place [expr {min(max($want, $left), $end - $width)}]
          set place [expr {$origin + (($place - $origin) / $site) * $site}]
          if {$place >= $left} {
            set distance [expr {hypot($place + $width / 2 - $x, $dy)}]
            if {$distance < $best_distance} {
              set best_distance $distance
              set best [list $distance $row_y $index $place]
            }
          }
        }
        incr index
      }
    }
    if {$best ne {}} {
      break
    }
  }
  return $best
}

# Takes a site found by spare_find_site out of the free list and returns {x y orient}.
proc spare_take {found width} {
  global spare_rows
  lassign $found distance row_y index place
  set start [lindex $spare_rows($row_y,starts) $index]
  set end [lindex $spare_rows($row_y,ends) $index]
  set new_starts {}
  set new_ends {}
  if {$place > $start} {
    lappend new_starts $start
    lappend new_ends $place
  }
  if {$place + $width < $end} {
    lappend new_starts [expr {$place + $width}]
    lappend new_ends $end
  }
  set spare_rows($row_y,starts) [lreplace $spare_rows($row_y,starts) $index $index {*}$new_starts]
  set spare_rows($row_y,ends) [lreplace $spare_rows($row_y,ends) $index $index {*}$new_ends]
  return [list $place $row_y $spare_rows($row_y,orient)]
}

proc spare_take_site {width x y} {
  set found [spare_find_site $width $x $y]
  if {$found eq {}} {
    error "no free site of [expr {$width / 1000.0}] um left in the rows"
  }
  return [spare_take $found $width]
}

proc spare_place {inst site} {
  lassign $site x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLUSTER CENTRES
# Staggered rows of points over a box: the fewest points whose largest empty circle, inside or
# at the box's edge, is within spare_hole. Returns the points as {x y} in DBU.
proc spare_lattice {x0 y0 x1 y1 hole} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set best {}
  for {set columns 1} {$columns <= 60} {incr columns} {
    for {set rows 1} {$rows <= 60} {incr rows} {
      set dx [expr {double($width) / $columns}]
      set dy [expr {double($height) / $rows}]
      set radius [expr {max(($dx * $dx / 4 + $dy * $dy) / (2 * $dy), hypot($dx / 2, $dy / 2))}]
      set count [expr {$columns * $rows + $rows / 2}]
      if {$radius <= $hole && ($best eq {} || $count < [lindex $best 0])} {
        set best [list $count $columns $rows]
      }
    }
  }
  lassign $best count columns rows
  set dx [expr {double($width) / $columns}]
  set dy [expr {double($height) / $rows}]
  set points {}
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {round($y0 + ($j + 0.5) * $dy)}]
    if {$j % 2 == 0} {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {round($x0 + ($i + 0.5) * $dx)}] $y]
      }
    } else {
      for {set i 0} {$i <= $columns} {incr i} {
        lappend points [list [expr {round($x0 + $i * $dx)}] $y]
      }
    }
  }
  return $points
}

# Lattice points that are the nearest point of at least one of the cells, each with those cells.
proc spare_used_points {points cells} {
  array set used {}
  foreach cell $cells {
    lassign $cell x y
    set best -1
    set best_distance Inf
    set index 0
    foreach point $points {
      set distance [expr {hypot([lindex $point 0] - $x, [lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    lappend used($best) $cell
  }
  set kept {}
  foreach index [lsort -integer [array names used]] {
    lappend kept [list {*}[lindex $points $index] $used($index)]
  }
  return $kept
}

# Bays are the core's stretches between hardened blocks (macros as tall as half the core, so
# the slices at the top but not the SRAMs) that are wider than a lattice hole. Only the bays get
# clusters: at the top the channels along and between the slices hold repeaters and relays, which
# a top-level fix rebuffers rather than rewires. A lattice point over a macro or a placement
# blockage moves to the centroid of the cells and row points that it serves on each side of it,
# which puts a centre into each thin strip (above or between SRAMs), and the cluster's cells
# spread along it.
proc spare_centres {block hole} {
  global spare_outside spare_row_step
  set core [$block getCoreArea]
  set hole [expr {round($hole * [$block getDbUnitsPerMicron])}]
  set blocks {}
  set obstructions {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      lappend obstructions $box
      if {2 * [$box getDY] > [$core dy]} {
        lappend blocks $box
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstructions [$blockage getBBox]
    }
  }
  set bays {}
  set cursor [$core xMin]
  foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $blocks] {
    if {[$box xMin] - $cursor > $hole} {
      lappend bays [list $cursor [$box xMin]]
    }
    set cursor [expr {max($cursor, [$box xMax])}]
  }
  if {[$core xMax] - $cursor > $hole} {
    lappend bays [list $cursor [$core xMax]]
  }

  array set groups {}
  set spare_outside 0
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set group {}
    foreach bay $bays {
      if {$x >= [lindex $bay 0] && $x <= [lindex $bay 1]} {
        set group $bay
      }
    }
    if {$group eq {}} {
      incr spare_outside
    } else {
      lappend groups($group) [list $x $y]
    }
  }

  # Points along the rows count as cells, because the tree and repair add cells after placement
  # where none stood before: a point is dropped only where its share of the bay holds no row.
  set step [expr {round($spare_row_step * [$block getDbUnitsPerMicron])}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
      foreach bay $bays {
        if {$x >= [lindex $bay 0] && $x <= [lindex $bay 1]} {
          lappend groups($bay) [list $x $y]
        }
      }
    }
  }

  set centres {}
  foreach group [lsort [array names groups]] {
    lassign $group x0 x1
    set points [spare_lattice $x0 [$core yMin] $x1 [$core yMax] $hole]
    foreach point [spare_used_points $points $groups($group)] {
      lassign $point x y served
      set cover {}
      foreach box $obstructions {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          set cover $box
          break
        }
      }
      if {$cover eq {}} {
        lappend centres [list $x $y]
        continue
      }

      # The cells around a covered point are split by the side of the cover they lie on, so
      # that a strip above a macro does not share a centre with the cells below it.
      array unset sides
      foreach cell $served {
        lassign $cell cell_x cell_y
        set out_x [expr {max([$cover xMin] - $cell_x, $cell_x - [$cover xMax])}]
        set out_y [expr {max([$cover yMin] - $cell_y, $cell_y - [$cover yMax])}]
        if {$out_y >= $out_x} {
          set side [expr {$cell_y > [$cover yMax] ? "north" : "south"}]
        } else {
          set side [expr {$cell_x > [$cover xMax] ? "east" : "west"}]
        }
        lappend sides($side) $cell
      }
      foreach side [lsort [array names sides]] {
        set sum_x 0
        set sum_y 0
        foreach cell $sides($side) {
          incr sum_x [lindex $cell 0]
          incr sum_y [lindex $cell 1]
        }
        set count [llength $sides($side)]
        lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
  }
  return $centres
}

# INSERTION
# Every input of a spare, the flop's clock included, is tied. The flop's clock waits for the
# tree, which decides whether a leaf can take it (spare_clocks).
proc insert_spares {level} {
  global spare_hole spare_kinds spare_tie spare_tie_fanout spare_outside
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  set centres [spare_centres $block $spare_hole($level)]
  spare_free_rows $block

  # Every cluster takes its cell of a kind in turn, the widest kinds first, so that the clusters
  # of a thin strip share its few free gaps instead of the first cluster taking them all.
  array set inputs {}
  set spares {}
  set count 0
  foreach {kind cell} $spare_kinds {
    set master [$db findMaster $cell]
    set width [$master getWidth]
    set cluster 0
    foreach centre $centres {
      lassign $centre x y
      set name [format spare_%03d $cluster]
      incr cluster
      set found [spare_find_site $width $x $y]
      if {$found eq {}} {
        error "insert_spares $level: no free site of [expr {$width / double($units)}] um for $name"
      }
      set inst [odb::dbInst_create $block $master ${name}_$kind]
      spare_place $inst [spare_take $found $width]
      lappend spares $inst
      incr count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs($name) $iterm
        }
      }
    }
  }

  # TIES
  # At most the fanout limit on each tie, so that repair leaves the tie nets alone.
  set tie_master [$db findMaster $spare_tie]
  foreach term [$tie_master getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      set tie_pin [$term getName]
    }
  }
  set ties 0
  set cluster 0
  foreach centre $centres {
    lassign $centre x y
    set name [format spare_%03d $cluster]
    incr cluster
    set pins $inputs($name)
    for {set first 0; set tie 0} {$first < [llength $pins]} {incr first $spare_tie_fanout; incr tie} {
      set cell [odb::dbInst_create $block $tie_master ${name}_tie$tie]
      spare_place $cell [spare_take_site [$tie_master getWidth] $x $y]
      lappend spares $cell
      # The net must not share the tie's name, or the written netlist declares it twice.
      set net [odb::dbNet_create $block ${name}_low$tie]
      [$cell findITerm $tie_pin] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr ties
    }
  }
  foreach inst $spares {
    $inst setDoNotTouch 1
  }
  global_connect
  puts [format "insert_spares %s: %d clusters, %d spare gates and flops, %d ties, %d logic cells outside the bays" \
    $level [llength $centres] $count $ties $spare_outside]
}

# CLOCK LEAVES
# Every net of the clock's tree, whether a clock gate lies on its way from the port, how many
# registers it feeds directly, and the centre of the cell that drives it.
proc spare_pin_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc spare_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc spare_clock_nets {block clock} {
  global spare_clock_net
  array unset spare_clock_net
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "spare clocks: no port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[info exists spare_clock_net([$net getName])]} {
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
        set driver [spare_pin_point $iterm]
      }
    }
    set spare_clock_net([$net getName]) [list $net $gated $registers $driver]
  }
}

# Leaves that clock a register fed from an input port through buffers alone. A spare's clock
# stub there delays the capture clock and takes the port's hold margin.
proc spare_port_leaves {block clocks} {
  global spare_port_leaf
  array unset spare_port_leaf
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
            set spare_port_leaf([$clock_net getName]) 1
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

# The ungated leaf with room under the fanout limit whose driver is nearest to (x, y) along the
# axes, within reach, or {}.
proc spare_nearest_leaf {x y reach} {
  global spare_clock_net spare_port_leaf spare_tie_fanout
  set best {}
  set best_distance Inf
  foreach name [lsort [array names spare_clock_net]] {
    lassign $spare_clock_net($name) net gated registers driver
    if {$gated || $registers == 0 || $driver eq {} || [info exists spare_port_leaf($name)] ||
        [spare_loads $net] >= $spare_tie_fanout} {
      continue
    }
    lassign $driver driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance <= $reach && $distance < $best_distance} {
      set best_distance $distance
      set best [list $net $distance]
    }
  }
  return $best
}

# SPARE FLOP CLOCKS
# Run once the tree is built. A spare flop takes a clock only from an ungated leaf whose driver
# lies within reach and that clocks no port register; any other keeps its clock tied until a fix
# draws a wire to it. Behind a clock gate a spare serves only logic under the same enable, and a
# long stub made a spare flop the latest sink of the tree.
proc spare_clocks {block} {
  global spare_clock spare_leaf_reach reports
  set units [$block getDbUnitsPerMicron]
  spare_clock_nets $block $spare_clock
  spare_port_leaves $block {clk ring_clk tck}
  set clocked 0
  set tied 0
  set stream [open $reports/spare_clocks.rpt w]
  puts $stream [format "%-16s %-32s %8s" flop clock um]
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![regexp {^spare_\d+_flop$} [$inst getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    lassign [spare_pin_point $clock_pin] x y
    set leaf [spare_nearest_leaf $x $y [expr {$spare_leaf_reach * $units}]]
    if {$leaf eq {}} {
      incr tied
      puts $stream [format "%-16s %-32s %8s" [$inst getName] [[$clock_pin getNet] getName] -]
      continue
    }
    lassign $leaf net distance
    # The spare and its tie net are dont_touch, which stops any reconnection.
    set tie [$clock_pin getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $net
    $tie setDoNotTouch 1
    $inst setDoNotTouch 1
    incr clocked
    puts $stream [format "%-16s %-32s %8.1f" [$inst getName] [$net getName] [expr {$distance / $units}]]
  }
  close $stream
  puts "spare clocks: $clocked spare flops on an ungated leaf within $spare_leaf_reach um, $tied tied"
}

# PIN DIODES
proc insert_pin_diodes {level} {
  global channel_inputs pin_diode
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $pin_diode]
  spare_free_rows $block
  set count 0
  set farthest 0.0
  foreach port [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    set name [$port getName]
    set channel 0
    foreach pattern $channel_inputs {
      if {[string match $pattern $name]} {
        set channel 1
      }
    }
    if {[$port getIoType] ne "INPUT" || !$channel} {
      continue
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inst [odb::dbInst_create $block $master pin_diode_$count]
    set site [spare_take_site [$master getWidth] $x $y]
    spare_place $inst $site
    [$inst findITerm A] connect [$port getNet]
    set farthest [expr {max($farthest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y) / [$block getDbUnitsPerMicron])}]
    incr count
  }
  if {$count == 0} {
    error "insert_pin_diodes $level: no input matches $channel_inputs"
  }
  global_connect
  puts [format "insert_pin_diodes %s: %d diodes, farthest %.1f um from its pin" $level $count $farthest]
}
