source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
set level srch_slice
set_thread_count $thread_count

read_db [stage_file $level floorplan.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set center_x [expr {$die_width / 2.0}]
connect_supplies

# SRAM SUPPLY PINS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
set sram_bottom [expr {double([[[lindex $srams 0] getBBox] yMin]) / $dbu}]

# CORE GRID
# TopMetal1 alternates VDD and VSS one step apart with VDD on the centerline, so that the
# slice looks the same mirrored. Those straps are the slice's supply pins. The pattern starts
# with the VSS strap one step west of the first VDD strap, because pdngen only steps east and
# would otherwise leave out the mirror of the easternmost VSS strap.
set_voltage_domain -name CORE -power VDD -ground VSS
set tm1_pitch [expr {2 * $strap_tm1_step}]
set tm1_offset [strap_offset [expr {$center_x - $strap_tm1_step}] $core_x $tm1_pitch]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -spacing [expr {$strap_tm1_step - $strap_tm1_width}] -offset $tm1_offset -starts_with GROUND \
  -extend_to_boundary
# Metal4 straps stand 30 um either side of each TopMetal1 strap of their own net, so that a
# rail runs at most 40 um between two via stacks of its net.
foreach {net_name strap_x} [list VDD $center_x VSS [expr {$center_x + $strap_tm1_step}]] {
  foreach side {-1 1} {
    set m4_offset [strap_offset [expr {$strap_x + $side * $strap_m4_offset}] $core_x $tm1_pitch]
    add_pdn_stripe -grid core -layer Metal4 -width $strap_m4_width -pitch $tm1_pitch \
      -offset $m4_offset -nets $net_name
  }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal1 Metal4}

# METAL5 MESH
# Metal5 runs parallel to the rails, so it is a grid of its own, built after the rails' via
# stacks. Each strap lies midway between two rails, clear of those stacks' pads. The pitch of
# four rows puts a VDD strap over the 38.8 um of the SRAMs' VDD! pins wherever they are. It is
# that dense because the slice is fed at one tap pair, and the rails carry whatever share of
# the current spreading sideways from the tap that Metal5 leaves them.
define_pdn_grid -name mesh -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid mesh -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [strap_offset [expr {$core_y + $row_height / 2}] $core_y $strap_m5_pitch] \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid mesh -layer TopMetal1 -width $strap_tm1_width -pitch $tm1_pitch \
  -spacing [expr {$strap_tm1_step - $strap_tm1_width}] -offset $tm1_offset -starts_with GROUND \
  -extend_to_boundary
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}
add_pdn_connect -grid mesh -layers {Metal4 Metal5}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen

# NO RAIL STACKS UNDER THE TAPS
# The chip's straps land on the centre VDD strap and on the VSS strap one step east, or one
# step west where the slice stands mirrored. A stack from such a strap down to the rails is held
# at the landing's voltage, so the rails beside it carry current sideways to the cells around
# and the rail next to the VSS landing reached 70% of its DC limit. The three straps feed the
# rails only through Metal5 and the Metal4 straps 30 um either side.
set tap_straps [list VDD $center_x VSS [expr {$center_x + $strap_tm1_step}] \
  VSS [expr {$center_x - $strap_tm1_step}]]
foreach {net_name strap_x} $tap_straps {
  set removed [remove_rail_stacks $block $net_name $strap_x]
  puts "pdn: removed $removed rail vias and pads under the $net_name strap at x = $strap_x"
  if {$removed == 0} {
    error "no rail stack found under the $net_name strap at x = $strap_x"
  }
}

# GRID CHECKS
require_strap $block VDD TopMetal1 x $center_x
require_strap $block VSS TopMetal1 x [expr {$center_x + $strap_tm1_step}]
foreach net_name {VDD VSS} {
  foreach sbox [supply_shapes $block $net_name TopMetal1] {
    set mirror [expr {2 * $center_x - ([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}]
    require_strap $block $net_name TopMetal1 x $mirror
  }
}
require_strap $block VDD Metal5 y [expr {$sram_bottom + $strap_m5_width}] \
  [expr {$sram_bottom + 38.825 - $strap_m5_width}]
foreach {net_name strap_x} $tap_straps {
  require_no_rail_stack $block $net_name $strap_x
}
check_power_grid -net VDD
check_power_grid -net VSS

# METAL5 EDGE PINS
# The ends of the Metal5 straps become pins too, so that the top can join neighbouring bays
# across a channel without crossing a strap of the other net on TopMetal1.
set stub [expr {round($strap_m5_width * $dbu)}]
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set layer [[ord::get_db_tech] findLayer Metal5]
  foreach sbox [supply_shapes $block $net_name Metal5] {
    foreach edge [list [$die xMin] [$die xMax]] {
      if {[$sbox xMin] > $edge || [$sbox xMax] < $edge} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      set x0 [expr {$edge == [$die xMin] ? $edge : $edge - $stub}]
      odb::dbBox_create $pin $layer $x0 [$sbox yMin] [expr {$x0 + $stub}] [$sbox yMax]
      $pin setPlacementStatus FIRM
    }
  }
}

# SRAM STRIP
# Signals keep off Metal5 over the SRAMs, where the straps meet the macros' supply pins.
set strip_x0 [$die xMax]
set strip_x1 [$die xMin]
set strip_y0 [$die yMax]
foreach inst $srams {
  set box [$inst getBBox]
  set strip_x0 [expr {min($strip_x0, [$box xMin])}]
  set strip_x1 [expr {max($strip_x1, [$box xMax])}]
  set strip_y0 [expr {min($strip_y0, [$box yMin])}]
}
set blockage [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal5] \
  $strip_x0 $strip_y0 $strip_x1 [$die yMax]]
$blockage setExceptPGNetsObstruction

write_stage $level pdn
