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
