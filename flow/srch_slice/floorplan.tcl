source flow/common/settings.tcl
source flow/common/libraries.tcl
set level srch_slice
set_thread_count $thread_count

read_lefs $level
read_libraries $level slow
read_verilog [stage_file $level synth.v]
link_design $level

# CORE SIZE
# Utilization counts cells and macros over the core. Each plain register is counted at its
# scan twin's area, because the swap below comes before anything is placed.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $srams] != 2} {
  error "expected two SRAMs in the slice, found [llength $srams]"
}

# The outline is the one that the pin order note and the chip's floorplan hold. Five bays of
# it and their channels make the 5:1 top, which reaches the die area limit, so the slice's
# utilization follows the netlist instead.
set die_width $slice_die_width
set die_height $slice_die_height
set core_box [list $core_margin_x $core_margin_y \
  [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, utilization %.1f %%" $cell_area $macro_area \
  [expr {100 * $utilization}]]
if {$utilization > $slice_utilization_max} {
  error [format "utilization %.1f %% is over %.1f %%" [expr {100 * $utilization}] [expr {100 * $slice_utilization_max}]]
}

# TRACKS
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
foreach layer $top_track_layers {
  make_tracks $layer -x_offset $top_track_offset -x_pitch $top_track_pitch \
    -y_offset $top_track_offset -y_pitch $top_track_pitch
}

# SRAMS
# Both lie along the north edge with their pin edge (south in R0) toward the energy unit.
set center_x [expr {$die_width / 2.0}]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]
if {2 * $sram_width + $sram_gap + 2 * $sram_halo > $core_width} {
  error "the core is too narrow for two SRAMs side by side"
}
set sram_y [expr {floor(([lindex $core_box 3] - $sram_height) / $track_pitch_y) * $track_pitch_y}]
set sram_x [list \
  [expr {floor(($center_x - $sram_gap / 2 - $sram_width) / $track_pitch_x) * $track_pitch_x}] \
  [expr {ceil(($center_x + $sram_gap / 2) / $track_pitch_x) * $track_pitch_x}]]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] x $sram_x {
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  create_blockage -region [list [expr {$x - $sram_halo}] [expr {$sram_y - $sram_halo}] \
    [expr {min($x + $sram_width + $sram_halo, [lindex $core_box 2])}] [lindex $core_box 3]]
}
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo
set strip_bottom [expr {$sram_y - $sram_halo}]

# PINS
# Broadcast and grants cross the slice at mid-height, and the result link sits just under the
# SRAM strip beside the energy unit. Inner is west in R0.
set middle [expr {$die_height / 2.0}]
set span 150.0
set ports_by_side {
  left:middle  {bcast_in_* grant_in_*}
  right:middle {bcast_out_* grant_out_*}
  left:upper   {result_out_* room_out}
  right:upper  {result_in_* room_in}
}
set placed {}
foreach {side patterns} $ports_by_side {
  lassign [split $side :] edge band
  if {$band eq "middle"} {
    set range [format "%.2f-%.2f" [expr {$middle - $span}] [expr {$middle + $span}]]
  } else {
    set range [format "%.2f-%.2f" [expr {$strip_bottom - $span}] [expr {$strip_bottom - 5}]]
  }
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  # Buses go in bit order, the same on both side edges, so that the channel between two
  # slices is crossed by straight wires in R0 and MY alike.
  set names [lsort -dictionary $names]
  set_io_pin_constraint -pin_names $names -region $edge:$range
  set_io_pin_constraint -group -order -pin_names $names
  lappend placed {*}$names
}
set names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -pin_names $names \
  -region bottom:[format "%.2f-%.2f" [expr {$center_x - 60}] [expr {$center_x + 60}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SCAN REGISTERS
source flow/common/scan_swap.tcl

write_stage $level floorplan
