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
set finger_width [microns [[$finger getMaster] getWidth]]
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
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
set port_east [expr {$west + $finger_width + 2 * $sram_halo}]
set_io_pin_constraint -pin_names [port_names {sample_* clk rst_n}] \
  -region bottom:[format "%.2f-%.2f" $west $east]
set_io_pin_constraint -pin_names [port_names {finger_* peak_*}] \
  -region top:[format "%.2f-%.2f" $port_east $east]
set_io_pin_constraint -pin_names [port_names {drc_*}] \
  -region right:[format "%.2f-%.2f" [expr {$north - 150}] $north]
set_io_pin_constraint -pin_names [port_names {ring_* tck tms tdi tdo trst_n test_mode scan_*}] \
  -region left:*
# Each bus keeps bit order, so the neighbours get a pin order they can follow.
foreach bus {sample_data finger_data peak_data drc_data ring_in_data ring_out_data scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [port_names [list "${bus}*"]]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# SCAN REGISTERS
source flow/common/scan_swap.tcl

write_stage $level floorplan
