# SUPPLY NETS
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Offset from the core's edge that puts a strap's centre at a given place.
proc strap_offset {center core_edge pitch} {
  set offset [expr {fmod($center - $core_edge, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [format %.3f $offset]
}

proc supply_shapes {block net_name layer_name} {
  set shapes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

# Checks that a strap of the net has its centre within a range of x (vertical) or y (horizontal).
proc require_strap {block net_name layer_name axis low {high {}}} {
  if {$high eq ""} {
    set high $low
  }
  set dbu [$block getDbUnitsPerMicron]
  foreach sbox [supply_shapes $block $net_name $layer_name] {
    if {$axis eq "x"} {
      set center [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
    } else {
      set center [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
    }
    if {$center >= $low - 0.005 && $center <= $high + 0.005} {
      return $center
    }
  }
  error "no $net_name strap on $layer_name centred at $axis = $low to $high"
}

# Removes the via stacks from the Metal1 rails up to a TopMetal1 strap, with their Metal5 pads,
# and returns how many shapes went. They are all narrower than a Metal5 strap, whose own vias to
# the strap stay.
proc remove_rail_stacks {block net_name strap_x} {
  global strap_tm1_width strap_m5_width
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($strap_x - $strap_tm1_width / 2.0) * $dbu)}]
  set x1 [expr {round(($strap_x + $strap_tm1_width / 2.0) * $dbu)}]
  set rail_height [expr {round($strap_m5_width * $dbu) - 1}]
  set removed 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] < $x0 || [$sbox xMax] > $x1} {
        continue
      }
      if {[$sbox yMax] - [$sbox yMin] <= $rail_height} {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  return $removed
}

# Fails if any via or pad narrower than a Metal5 strap still stands under the strap.
proc require_no_rail_stack {block net_name strap_x} {
  global strap_tm1_width strap_m5_width
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round(($strap_x - $strap_tm1_width / 2.0) * $dbu)}]
  set x1 [expr {round(($strap_x + $strap_tm1_width / 2.0) * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 \
            && [$sbox yMax] - [$sbox yMin] < round($strap_m5_width * $dbu)} {
        error "$net_name strap at x = $strap_x still has a via stack down to the rails"
      }
    }
  }
}
