# SPARE CELLS
# The top's spare flops move towards the leaves that have room, so its lattice is finer.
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
set spare_clock clk
set spare_gated_penalty 50.0           ;# um
set spare_leaf_reach 100.0             ;# um, farthest leaf a spare flop is hung on
set spare_stub_limit 400.0             ;# um, longest clock stub where no leaf in reach has room
set spare_flop_reach 25.0              ;# um, farthest a flop moves from its centre towards a leaf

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
# blockage moves to the centroid of the cells that it serves on each side of it, which puts a
# centre into each thin strip (above or between SRAMs), and the cluster's cells spread along it.
proc spare_centres {block hole} {
  global spare_outside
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

# LEAF CLOCK NETS
# Nets of the clock's tree that feed registers and have room under the fanout limit, each with
# its bounding box and whether a clock gate lies on its way from the port.
proc spare_leaf_nets {block clock} {
  global spare_leaves spare_tie_fanout
  array unset spare_leaves
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "no port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  array set seen {}
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net gated
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    set registers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output {}
      if {[regexp {^sg13g2_buf_\d+$} $master]} {
        set output [$inst findITerm X]
      } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match sg13g2_*lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
        lappend queue [list [$output getNet] 1]
        continue
      } elseif {[regexp {^sg13g2_s?df} $master]} {
        incr registers
      }
      if {$output ne {} && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $gated]
      }
    }
    if {$registers > 0 && $loads < $spare_tie_fanout} {
      set box [$net getTermBBox]
      set spare_leaves([$net getName]) [list $net [expr {$spare_tie_fanout - $loads}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $gated]
    }
  }
  if {[array size spare_leaves] == 0} {
    error "no leaf of $clock with room for another register"
  }
}

# The nearest leaf with room within reach, as {name distance gated x y} with the nearest point of
# its pins' box. A gated leaf counts a penalty further away: a spare flop behind a clock gate
# serves only logic under the same enable.
proc spare_nearest_leaf {x y penalty reach} {
  global spare_leaves
  set best {}
  set best_cost Inf
  foreach name [array names spare_leaves] {
    lassign $spare_leaves($name) net room x0 y0 x1 y1 gated
    set near_x [expr {min(max($x, $x0), $x1)}]
    set near_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($near_x - $x, $near_y - $y)}]
    set cost [expr {$distance + $gated * $penalty}]
    if {$room > 0 && $distance <= $reach && $cost < $best_cost} {
      set best_cost $cost
      set best [list $name $distance $gated $near_x $near_y]
    }
  }
  return $best
}

proc spare_use_leaf {name} {
  global spare_leaves
  lset spare_leaves($name) 1 [expr {[lindex $spare_leaves($name) 1] - 1}]
  return [lindex $spare_leaves($name) 0]
}

# A site for a cluster's flop, as from spare_find_site, with the leaf that clocks it, or {}.
# Where no leaf with room lies within reach of the site at the centre, the flop moves towards the
# nearest one, by at most its own reach from the centre.
proc spare_flop_site {width height x y} {
  global spare_flop_reach spare_leaf_reach spare_gated_penalty spare_stub_limit
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set penalty [expr {$spare_gated_penalty * $units}]
  set reach [expr {$spare_leaf_reach * $units}]
  set targets [list [list $x $y]]
  set far [spare_nearest_leaf $x $y $penalty Inf]
  if {$far ne {}} {
    lassign $far name distance gated near_x near_y
    set step [expr {min($spare_flop_reach * $units, max(0.0, $distance - $reach / 2))}]
    if {$step > 0} {
      lappend targets [list [expr {round($x + $step * ($near_x - $x) / $distance)}] \
        [expr {round($y + $step * ($near_y - $y) / $distance)}]]
    }
  }
  foreach target $targets {
    set found [spare_find_site $width {*}$target]
    if {$found eq {}} {
      continue
    }
    set site_x [expr {[lindex $found 3] + $width / 2}]
    set site_y [expr {[lindex $found 1] + $height / 2}]
    if {hypot($site_x - $x, $site_y - $y) > $spare_flop_reach * $units} {
      continue
    }
    set leaf [spare_nearest_leaf $site_x $site_y $penalty $reach]
    if {$leaf ne {}} {
      return [list $found $leaf]
    }
  }

  # Where every leaf in reach is full, the flop stays at the centre on the nearest leaf with
  # room up to a longer stub, so that the flop kind keeps the distance bar. A stub past that adds
  # more insertion delay than the tree's margin, and the cluster then goes without a flop.
  set found [spare_find_site $width $x $y]
  if {$far eq {} || $found eq {}} {
    return {}
  }
  set leaf [spare_nearest_leaf [expr {[lindex $found 3] + $width / 2}] [expr {[lindex $found 1] + $height / 2}] \
    $penalty [expr {$spare_stub_limit * $units}]]
  if {$leaf eq {}} {
    return {}
  }
  return [list $found $leaf]
}

# INSERTION
proc insert_spares {level} {
  global spare_hole spare_kinds spare_tie spare_tie_fanout spare_clock spare_outside spare_leaf_reach
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]

  set centres [spare_centres $block $spare_hole($level)]
  spare_free_rows $block
  spare_leaf_nets $block $spare_clock

  # Every cluster takes its cell of a kind in turn, the widest kinds first, so that the clusters
  # of a thin strip share its few free gaps instead of the first cluster taking them all.
  array set inputs {}
  set spares {}
  set count 0
  set flops 0
  set gated_flops 0
  set missing 0
  set longest_clock 0.0
  set long_stubs 0
  foreach {kind cell} $spare_kinds {
    set master [$db findMaster $cell]
    set width [$master getWidth]
    set cluster 0
    foreach centre $centres {
      lassign $centre x y
      set name [format spare_%03d $cluster]
      incr cluster
      # A flop that finds no site with a leaf in reach is left out. Its clock is never tied, since a
      # tied CLK would need a new clock wire at the fix.
      if {$kind eq "flop"} {
        set choice [spare_flop_site $width [$master getHeight] $x $y]
        if {$choice eq {}} {
          incr missing
          continue
        }
        lassign $choice found leaf
      } else {
        set found [spare_find_site $width $x $y]
        if {$found eq {}} {
          error "insert_spares $level: no free site of [expr {$width / double($units)}] um for $name"
        }
      }

      set inst [odb::dbInst_create $block $master ${name}_$kind]
      spare_place $inst [spare_take $found $width]
      lappend spares $inst
      incr count
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
          lappend inputs($name) $iterm
        }
      }
      if {$kind eq "flop"} {
        lassign $leaf leaf_name distance gated
        [$inst findITerm CLK] connect [spare_use_leaf $leaf_name]
        set longest_clock [expr {max($longest_clock, $distance / $units)}]
        if {$distance > $spare_leaf_reach * $units} {
          incr long_stubs
        }
        incr flops
        incr gated_flops $gated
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
  puts [format "insert_spares %s: %d flops, %d of them on gated leaves, %d farther than %g um from their leaf, farthest %.1f um, %d clusters without a flop" \
    $level $flops $gated_flops $long_stubs $spare_leaf_reach $longest_clock $missing]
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
