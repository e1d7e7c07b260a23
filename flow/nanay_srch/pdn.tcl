source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
set level nanay_srch
set_thread_count $thread_count

read_db [stage_file $level floorplan.odb]
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
connect_supplies

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srch_slice"} {
    lappend slices $inst
  }
}

# SLICE SUPPLY PINS
# Every slice pin shape of a net, on a layer, in the top's coordinates.
proc slice_pin_boxes {inst net_name layer_name} {
  set boxes {}
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [odb::Point [lindex [$inst getOrigin] 0] [lindex [$inst getOrigin] 1]]
  foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name} {
        set rect [$box getBox]
        $transform apply $rect
        lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
  return $boxes
}

# The top's Metal5 straps take the slices' heights, so that the joins across the channels
# meet the top bay's own straps.
set strap_y {}
foreach box [slice_pin_boxes [lindex $slices 0] VDD Metal5] {
  lappend strap_y [expr {([lindex $box 1] + [lindex $box 3]) / 2.0 / $dbu}]
}
set strap_y [lsort -real -unique $strap_y]
if {[llength $strap_y] == 0} {
  error "the slice has no Metal5 supply pins"
}

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
set tm1_pitch [expr {2 * $strap_tm1_step}]
set tm1_offset [strap_offset [expr {$die_width / 2}] $core_x $tm1_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -spacing [expr {$strap_tm1_step - $strap_tm1_width}] -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 MESH
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [strap_offset [lindex $strap_y 0] $core_y $strap_m5_pitch] -starts_with POWER \
  -extend_to_boundary
add_pdn_stripe -grid mesh -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -spacing [expr {$strap_tm1_step - $strap_tm1_width}] -offset $tm1_offset -starts_with POWER
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# EDGE CHANNEL KEEPOUT
# The core grid's TopMetal1 would leave short straps in the north and south channels under
# each slice, out of line with the slice's straps and fed by nothing above. TopMetal1 is kept
# out there, and the slice's straps are carried across those channels after pdngen. The warning
# that the channel rails have no via up is expected, since the second pass adds those vias.
set keepouts {}
foreach inst $slices {
  set bbox [$inst getBBox]
  foreach {y0 y1} [list [$die yMin] [$bbox yMin] [$bbox yMax] [$die yMax]] {
    set keepout [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
      [$bbox xMin] $y0 [$bbox xMax] $y1]
    lappend keepouts $keepout
  }
}

pdngen

foreach keepout $keepouts {
  odb::dbObstruction_destroy $keepout
}

# SLICE COPIES AND JOINS
# Each slice's TopMetal1 pins are drawn again as the top's own wires, where the chip's taps
# land. Each Metal5 pin at a slice's side is carried across the channel, to the next slice's
# pin or to the top bay's own strap, which pdngen ends at its last TopMetal1 strap.
proc join_end {block net_name y0 y1 from direction} {
  set end ""
  foreach sbox [supply_shapes $block $net_name Metal5] {
    if {[$sbox yMin] != $y0 || [$sbox yMax] != $y1} {
      continue
    }
    if {$direction > 0 && [$sbox xMin] >= $from && ($end eq "" || [$sbox xMin] < $end)} {
      set end [expr {[$sbox xMin] + $y1 - $y0}]
    }
    if {$direction < 0 && [$sbox xMax] <= $from && ($end eq "" || [$sbox xMax] > $end)} {
      set end [expr {[$sbox xMax] - ($y1 - $y0)}]
    }
  }
  return $end
}

set channel [expr {round($bay_channel * $dbu)}]
set reach [expr {round(($bay_channel + 2 * $strap_tm1_step) * $dbu)}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set joins {}
  foreach inst $slices {
    set bbox [$inst getBBox]
    foreach box [slice_pin_boxes $inst $net_name Metal5] {
      lassign $box x0 y0 x1 y1
      foreach {side edge direction} [list west [$bbox xMin] -1 east [$bbox xMax] 1] {
        if {($direction < 0 && $x0 > $edge) || ($direction > 0 && $x1 < $edge)} {
          continue
        }
        if {$edge - $channel <= [$die xMin] || $edge + $channel >= [$die xMax]} {
          continue
        }
        set end [join_end $block $net_name $y0 $y1 $edge $direction]
        if {$end eq "" || abs($end - $edge) > $reach} {
          set end [expr {$edge + $direction * $channel}]
        }
        lappend joins [list [expr {min($edge, $end)}] $y0 [expr {max($edge, $end)}] $y1]
      }
    }
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach inst $slices {
    set bbox [$inst getBBox]
    foreach box [slice_pin_boxes $inst $net_name TopMetal1] {
      lassign $box x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer TopMetal1] {*}$box STRIPE
      if {$y0 == [$bbox yMin] && $y1 == [$bbox yMax]} {
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 [$die yMin] $x1 $y0 STRIPE
        odb::dbSBox_create $swire [$tech findLayer TopMetal1] $x0 $y1 $x1 [$die yMax] STRIPE
      }
    }
  }
  foreach box $joins {
    odb::dbSBox_create $swire [$tech findLayer Metal5] {*}$box STRIPE
  }
}

# EDGE CHANNEL VIAS
# The rows in the north and south channels under the slices are fed from the carried straps.
# A second pass takes every shape drawn so far as given and adds only the missing stacks from
# the rails up to TopMetal1.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name channels -existing
add_pdn_connect -grid channels -layers {Metal1 TopMetal1}
pdngen

# GRID CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

# TAPS
# Pair k lands in bay k: VDD on the bay's centre strap at (2k+1)W/10, VSS one step east.
set taps [open [stage_file $level taps.csv] w]
puts $taps "tap,net,layer,x_um,y_um"
for {set bay 0} {$bay < 5} {incr bay} {
  set x [expr {(2 * $bay + 1) * $die_width / 10}]
  set vdd_y [expr {$die_height / 2 + $tap_offset_y}]
  set vss_y [expr {$die_height / 2 - $tap_offset_y}]
  require_strap $block VDD TopMetal1 x [expr {$x - $strap_tm1_width / 2}] [expr {$x + $strap_tm1_width / 2}]
  require_strap $block VSS TopMetal1 x [expr {$x + $strap_tm1_step - $strap_tm1_width / 2}] \
    [expr {$x + $strap_tm1_step + $strap_tm1_width / 2}]
  puts $taps [format "%d,VDD,TopMetal1,%.3f,%.3f" $bay $x $vdd_y]
  puts $taps [format "%d,VSS,TopMetal1,%.3f,%.3f" $bay [expr {$x + $strap_tm1_step}] $vss_y]
}
close $taps

write_stage $level pdn
