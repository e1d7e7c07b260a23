source flow/common/settings.tcl
source flow/common/libraries.tcl
set level nanay_srch
set_thread_count $thread_count

read_lefs $level
read_libraries $level slow
read_verilog [stage_file $level synth.v]
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# SLICES
# A slice's number is the value tied to its slice_id pins.
proc tie_value {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      switch -glob [[[$pin getInst] getMaster] getName] {
        *tiehi* { return 1 }
        *tielo* { return 0 }
      }
    }
  }
  error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not tied"
}

array set slice {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "srch_slice"} {
    set number [expr {2 * [tie_value [$inst findITerm "slice_id\[1\]"]] + [tie_value [$inst findITerm "slice_id\[0\]"]]}]
    set slice($number) $inst
  }
}
if {[lsort [array names slice]] ne {0 1 2 3}} {
  error "expected slices 0 to 3, found [lsort [array names slice]]"
}
set slice_master [$slice(0) getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

# DIE
# Five bays of a slice's width and one channel each. The outer channels are half as wide, so
# that bay k is centred on (2k+1)W/10.
set bay_pitch [expr {$slice_width + $bay_channel}]
set die_width [expr {5 * $bay_pitch}]
# Slice rows continue the top's rows, so that the slices' Metal5 straps fall between the
# top's rails as they do inside a slice.
set bay_y [expr {$core_margin_y + [snap [expr {$edge_channel - $core_margin_y}] $row_height]}]
set die_height [expr {$slice_height + 2 * $bay_y}]

# BAYS
# Slices 0 and 1 are mirrored so that every slice has its inner edge toward the top bay. The
# core ends at the outer slices' sides, since the half channels beside them hold no rows.
for {set bay 0} {$bay < 5} {incr bay} {
  set bay_x($bay) [snap [expr {$bay_channel / 2 + $bay * $bay_pitch}] $track_pitch_x]
}
set core_box [list $bay_x(0) $core_margin_y \
  [expr {$bay_x(4) + $slice_width}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
puts [format "floorplan: die %.2f x %.2f um, aspect %.2f" $die_width $die_height \
  [expr {$die_width / $die_height}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $top_track_layers {
  make_tracks $layer -x_offset $top_track_offset -x_pitch $top_track_pitch \
    -y_offset $top_track_offset -y_pitch $top_track_pitch
}

foreach {number bay orientation} {0 0 MY 1 1 MY 2 3 R0 3 4 R0} {
  place_macro -macro_name [$slice($number) getName] -location [list $bay_x($bay) $bay_y] \
    -orientation $orientation -exact
  $slice($number) setPlacementStatus FIRM
}

# TOP BAY SRAMS
# The two sample buffer SRAMs face each other across the channel that holds their read
# registers and the broadcast launch. The finger state SRAM lines the north edge with the
# peak SRAM under it, both with pins to the south.
set west $bay_x(2)
set east [expr {$west + $slice_width}]
set north [expr {$bay_y + $slice_height}]
set center_x [expr {($west + $east) / 2}]
array set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getMaster] ne $slice_master} {
    lappend srams([[$inst getMaster] getName]) $inst
  }
}
proc place_sram {inst x y orientation} {
  global sram_halo core_box track_pitch_x track_pitch_y
  set x [expr {floor($x / $track_pitch_x) * $track_pitch_x}]
  set y [expr {floor($y / $track_pitch_y) * $track_pitch_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  create_blockage -region [list \
    [expr {max([$box xMin] / double($dbu) - $sram_halo, [lindex $core_box 0])}] \
    [expr {max([$box yMin] / double($dbu) - $sram_halo, [lindex $core_box 1])}] \
    [expr {min([$box xMax] / double($dbu) + $sram_halo, [lindex $core_box 2])}] \
    [expr {min([$box yMax] / double($dbu) + $sram_halo, [lindex $core_box 3])}]]
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  $srams(RM_IHPSG13_1P_512x64_c2_bm_bist)]
set buffer_master [[lindex $buffers 0] getMaster]
set buffer_width [microns [$buffer_master getWidth]]
set buffer_height [microns [$buffer_master getHeight]]
set buffer_x [expr {$center_x - $buffer_width / 2}]
place_sram [lindex $buffers 0] $buffer_x $bay_y MX
place_sram [lindex $buffers 1] $buffer_x [expr {$bay_y + $buffer_height + $top_sample_channel}] R0

set finger [lindex $srams(RM_IHPSG13_1P_64x64_c2_bm_bist) 0]
set finger_height [microns [[$finger getMaster] getHeight]]
# VDDARRAY! covers only the upper 18.9 um of this macro's supply pins, so it is lowered until a
# VDD strap of the slices' Metal5 pattern runs through the middle of that stretch.
set finger_y [expr {$north - $finger_height}]
set array_middle 54.9
set best ""
foreach mpin [[$slice_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[[$box getTechLayer] getName] eq "Metal5"} {
      set strap [expr {$bay_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu - $array_middle}]
      if {$strap <= $finger_y && ($best eq "" || $strap > $best)} {
        set best $strap
      }
    }
  }
}
if {$best eq ""} {
  error "the slice has no Metal5 VDD pins"
}
place_sram $finger $west $best R0
set peak [lindex $srams(RM_IHPSG13_1P_256x32_c2_bm_bist) 0]
set peak_height [microns [[$peak getMaster] getHeight]]
place_sram $peak $west [expr {$best - $top_pin_channel - $peak_height}] R0
# Rows stop at the bays' sides, so the channels between bays are left to routing.
cut_rows -halo_width_x [expr {$bay_channel / 2}] -halo_width_y $block_halo

# PINS
# Every signal pin is fixed where the note "Pin order and tap landings" puts it, because the
# chip is laid out against the note. A port without a place in it, or a place off the die
# edge or off the pin layer's tracks, stops the floorplan.
set pin_note doc/pin_order.rst
set die [$block getDieArea]
set die_size(x) [$die xMax]
set die_size(y) [$die yMax]
array set pin_edge {}
array set pin_position {}
set faults {}
set edge ""
set name ""
set note [open $pin_note]
while {[gets $note line] >= 0} {
  if {[regexp {^Die ([0-9.]+) by ([0-9.]+) um\.} $line -> width height]} {
    if {$width != [format %.2f [microns $die_size(x)]] || $height != [format %.2f [microns $die_size(y)]]} {
      lappend faults "the note is for a die of $width x $height um"
    }
  } elseif {[regexp {^(South|North|East|West) edge$} $line -> heading]} {
    set edge [string tolower $heading]
  } elseif {$line eq "Tap landings"} {
    set edge ""
  } elseif {$edge ne "" && [regexp {^   \* - (.*)$} $line -> cell]} {
    set name ""
    if {![regexp {^``(.+)``$} $cell -> name] && $cell ne "pin"} {
      lappend faults "unparsed row '$cell' on the $edge edge"
    }
  } elseif {$name ne "" && [regexp {^     - (.*)$} $line -> cell]} {
    if {![string is double -strict $cell]} {
      lappend faults "$name: unparsed position '$cell'"
    } elseif {[info exists pin_edge($name)]} {
      lappend faults "$name: listed twice"
    } else {
      set pin_edge($name) $edge
      set pin_position($name) $cell
    }
    set name ""
  }
}
close $note
if {[array size pin_edge] == 0} {
  error "$pin_note: no pin tables"
}

# Pin layer, axis, track pitch and centre across the edge
# The pins keep the shape that place_pins gave them: the least width of Metal2 and Metal3 and
# the length that meets their least area, with the outer end on the die edge.
set pin_width 0.20
set pin_length 0.72
foreach {edge layer axis pitch across} [list \
    south $pin_layer_vertical x $track_pitch_x [expr {$pin_length / 2}] \
    north $pin_layer_vertical x $track_pitch_x [expr {[microns $die_size(y)] - $pin_length / 2}] \
    west $pin_layer_horizontal y $track_pitch_y [expr {$pin_length / 2}] \
    east $pin_layer_horizontal y $track_pitch_y [expr {[microns $die_size(x)] - $pin_length / 2}]] {
  set edge_layer($edge) $layer
  set edge_axis($edge) $axis
  set edge_pitch($edge) [expr {round($pitch * $dbu)}]
  set edge_across($edge) $across
}

# Note against the netlist and the die
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set ports [lsort -dictionary $ports]
foreach name [lsort -dictionary [array names pin_edge]] {
  if {$name ni $ports} {
    lappend faults "$name: in the note, not a port of the netlist"
  }
}
array set taken {}
set half [expr {round($pin_width * $dbu / 2)}]
foreach name $ports {
  if {![info exists pin_edge($name)]} {
    lappend faults "$name: no position in the note"
    continue
  }
  set edge $pin_edge($name)
  set at [expr {round($pin_position($name) * $dbu)}]
  if {$at - $half < 0 || $at + $half > $die_size($edge_axis($edge))} {
    lappend faults "$name: $pin_position($name) um is off the $edge edge"
  } elseif {$at % $edge_pitch($edge) != 0} {
    lappend faults "$name: $pin_position($name) um is off the $edge_layer($edge) tracks of the $edge edge"
  } elseif {[info exists taken($edge,$at)]} {
    lappend faults "$name: $pin_position($name) um on the $edge edge is taken by $taken($edge,$at)"
  } else {
    set taken($edge,$at) $name
  }
}
if {[llength $faults] > 0} {
  error "$pin_note does not fit the netlist or the die:\n  [join $faults "\n  "]"
}

foreach name $ports {
  set edge $pin_edge($name)
  if {$edge_axis($edge) eq "x"} {
    place_pin -pin_name $name -layer $edge_layer($edge) \
      -location [list $pin_position($name) $edge_across($edge)] -pin_size [list $pin_width $pin_length]
  } else {
    place_pin -pin_name $name -layer $edge_layer($edge) \
      -location [list $edge_across($edge) $pin_position($name)] -pin_size [list $pin_length $pin_width]
  }
}
puts "floorplan: [llength $ports] pins placed from $pin_note"

# SCAN REGISTERS
source flow/common/scan_swap.tcl

write_stage $level floorplan
