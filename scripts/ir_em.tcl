source flow/common/settings.tcl
source flow/common/libraries.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

set level [setting IR_LEVEL]
if {$level eq "flat"} {
  set def_file [need_file [setting IR_DEF]]
} else {
  set def_file [need_file [setting IR_DEF [stage_file $level final.def]]]
}
set power_file [need_file [setting IR_POWER]]
set out [setting IR_OUT]
set volts [setting IR_VOLTS 1.2]
set scale [setting IR_SCALE 1.0]
set allowance [setting IR_ALLOWANCE 1.0]  ;# glitch allowance, a further factor on every instance
file mkdir $out

# A mirrored slice differs only in its VSS tap, so its run can solve VSS alone.
set nets [setting IR_NETS "VDD VSS"]
foreach net_name $nets {
  if {$net_name ni {VDD VSS}} {
    error "IR_NETS: unknown net '$net_name'"
  }
}
file delete [file join $out run.txt]
foreach net_name $nets {
  file delete [file join $out $net_name.voltage.csv] [file join $out $net_name.current.csv]
}

# The flat grid of scripts/flat_grid_def.py holds the slices' own cells and wires, so the
# slice's abstract stays out. IR_CELL_LEF can name its run-time cell LEF with point supply pins.
set cells_lef $cell_lef
if {$level eq "flat"} {
  set cells_lef [need_file [setting IR_CELL_LEF $cell_lef]]
  read_lef $tech_lef
  read_lef $cells_lef
  foreach sram $level_srams(nanay_srch) {
    read_lef $sram_dir/lef/$sram.lef
  }
} else {
  read_lefs $level
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INSTANCE POWER
# Rows of the sign-off power table: instance, cell, internal, switching, leakage, total in watts.
set watts [dict create]
set stream [open $power_file]
gets $stream header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$power_file: unexpected header '$header'"
}
set number 1
while {[gets $stream line] >= 0} {
  incr number
  set fields [split $line \t]
  set total [lindex $fields end]
  if {[llength $fields] < 3 || ![string is double -strict $total]} {
    error "$power_file:$number: cannot read '$line'"
  }
  dict set watts [string map {\\ {}} [lindex $fields 0]] $total
}
close $stream

# A hardened block draws its own run's power, given in milliwatts by master name.
set block_mw [dict create]
foreach entry [split [setting IR_BLOCK_MW none] ","] {
  if {$entry eq "none"} {
    continue
  }
  lassign [split $entry "="] master milliwatts
  if {![string is double -strict $milliwatts]} {
    error "IR_BLOCK_MW: cannot read '$entry'"
  }
  dict set block_mw $master $milliwatts
}

proc has_signals {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set total_w 0.0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  # The sign-off table gives a hardened block zero, since its timing view has no power.
  if {[dict exists $block_mw $master]} {
    set power [expr {[dict get $block_mw $master] * 1e-3}]
  } elseif {[dict exists $watts $name]} {
    set power [dict get $watts $name]
  } elseif {[[$inst getMaster] isBlock] || [has_signals $inst]} {
    lappend missing $name
    continue
  } else {
    continue
  }
  set power [expr {$power * $scale * $allowance}]
  set total_w [expr {$total_w + $power}]
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
if {[llength $missing] > 0} {
  error "no power for [llength $missing] instances, such as [lrange $missing 0 4]"
}
puts [format "ir_em: %s, %.3f mW at %.2f times the given power with a glitch allowance of %.2f, %.3f V" \
  $level [expr {$total_w * 1e3}] $scale $allowance $volts]

# SOURCES
# The top is fed only at its taps.
proc tap_sources {path net_name} {
  global strap_tm1_width
  set sources {}
  set stream [open [need_file $path]]
  gets $stream header
  if {$header ne "tap,net,layer,x_um,y_um"} {
    error "$path: unexpected header '$header'"
  }
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] tap net layer x y
    if {![string is double -strict $x] || ![string is double -strict $y]} {
      error "$path: cannot read '$line'"
    }
    if {$net eq $net_name} {
      lappend sources [list $x $y $strap_tm1_width]
    }
  }
  close $stream
  return $sources
}

# Without a tap list the level is a slice, fed at its centre tap pair alone: VDD on the centre
# strap, VSS one step east, or west where the slice stands mirrored (IR_MIRROR).
proc centre_sources {block net_name} {
  global strap_tm1_width strap_tm1_step tap_offset_y
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  if {$net_name eq "VDD"} {
    return [list [list $x [expr {$y + $tap_offset_y}] $strap_tm1_width]]
  }
  set side [expr {[setting IR_MIRROR 0] ? -1 : 1}]
  return [list [list [expr {$x + $side * $strap_tm1_step}] [expr {$y - $tap_offset_y}] $strap_tm1_width]]
}

foreach net_name $nets {
  if {$net_name eq "VDD"} {
    set level_volts $volts
  } else {
    set level_volts 0
  }
  if {[info exists ::env(IR_TAPS)] && $::env(IR_TAPS) ne ""} {
    set sources [tap_sources $::env(IR_TAPS) $net_name]
  } else {
    set sources [centre_sources $block $net_name]
  }
  if {[llength $sources] == 0} {
    error "no sources for $net_name"
  }
  set vsrc [file join $out $net_name.vsrc]
  set stream [open $vsrc w]
  foreach source $sources {
    puts $stream [join [concat $source $level_volts] ,]
  }
  close $stream
  puts "ir_em: $net_name fed at [llength $sources] points"

  foreach other {VDD VSS} {
    set_pdnsim_net_voltage -net $other -voltage [expr {$other eq "VDD" ? $volts : 0}]
  }
  analyze_power_grid -net $net_name -vsrc $vsrc \
    -voltage_file [file join $out $net_name.voltage.csv] \
    -enable_em -em_outfile [file join $out $net_name.current.csv]
}

# RUN RECORD
# Written last, so that it stands only beside complete results. The per-tap tables check it
# against the layout and power they are read with, since a solve of another DEF or at another
# scale leaves files of the same form.
set record [open [file join $out run.txt] w]
puts $record "level $level"
puts $record "def [file normalize $def_file]"
puts $record "def_sha256 [lindex [exec sha256sum $def_file] 0]"
puts $record "power [file normalize $power_file]"
puts $record [format "power_mw %.6f" [expr {$total_w * 1e3}]]
puts $record "scale $scale"
puts $record "allowance $allowance"
puts $record "cell_lef [file normalize $cells_lef]"
puts $record "volts $volts"
puts $record "mirror [setting IR_MIRROR 0]"
puts $record "taps [setting IR_TAPS none]"
puts $record "nets $nets"
close $record
