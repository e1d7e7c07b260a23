if {[info exists ::env(BUILD_DIR)]} {
  set build_root $::env(BUILD_DIR)
} else {
  set build_root build
}

proc stage_file {level name} {
  global build_root
  file mkdir [file join $build_root $level]
  return [file join $build_root $level $name]
}

proc read_lefs {level} {
  global tech_lef cell_lef sram_dir level_srams
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $level_srams($level) {
    read_lef $sram_dir/lef/$sram.lef
  }
  if {$level eq "nanay_srch"} {
    read_lef [stage_file srch_slice srch_slice.lef]
  }
}

proc read_libraries {level {names {}}} {
  global corners corner_name sram_corner_name platform_dir sram_dir level_srams dont_use
  if {$names eq ""} {
    set names $corners
  }
  define_corners {*}$names
  set ::loaded_corners $names
  foreach corner $names {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib
    foreach sram $level_srams($level) {
      read_liberty -corner $corner $sram_dir/lib/${sram}_$sram_corner_name($corner).lib
    }
    if {$level eq "nanay_srch"} {
      read_liberty -corner $corner [stage_file srch_slice srch_slice_$corner.lib]
    }
  }
}

proc read_constraints {level} {
  if {[info exists ::env(FUNC_SDC)]} {
    set sdc $::env(FUNC_SDC)
  } else {
    set sdc constraints/$level/func.sdc
  }
  if {![file exists $sdc]} {
    error "no constraints: $sdc"
  }
  read_sdc $sdc
}

# WIRE CAPACITANCE PER CORNER
# Sign-off extracts once and scales the capacitance by 1.12 at the slow corner and 0.88 at the
# fast one. The flow does the same, in its estimates and in its extracted parasitics, so that
# repair sees the wires that sign-off will.
array set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

proc read_wire_values {} {
  global platform_dir wire_cap_scale
  source $platform_dir/setRC.tcl
  set stream [open $platform_dir/setRC.tcl]
  set lines [split [read $stream] \n]
  close $stream
  foreach corner $::loaded_corners {
    foreach line $lines {
      set index [lsearch -exact $line -capacitance]
      if {$index < 0 || [lindex $line 0] ni {set_layer_rc set_wire_rc}} {
        continue
      }
      set value [expr {[lindex $line $index+1] * $wire_cap_scale($corner)}]
      {*}[lreplace $line $index+1 $index+1 $value] -corner $corner
    }
  }
}

# Rewrites the capacitance unit in the header of an extracted SPEF for the corner.
proc scale_spef_capacitance {path corner} {
  global wire_cap_scale
  set input [open $path]
  set output [open $path.tmp w]
  set found 0
  for {set count 0} {$count < 40 && [gets $input line] >= 0} {incr count} {
    if {[regexp {^\*C_UNIT\s+1\s+(\S+)} $line -> unit]} {
      set line "*C_UNIT $wire_cap_scale($corner) $unit"
      set found 1
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$found} {
    file delete $path.tmp
    error "$path: no *C_UNIT 1 line in its header"
  }
  file rename -force $path.tmp $path
}

proc write_stage {level stage} {
  write_db [stage_file $level $stage.odb]
  write_def [stage_file $level $stage.def]
}

# An endpoint without a constraint, a clock-less register or a loop stops the flow.
proc require_constrained {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
    error "constraints leave endpoints or registers untimed"
  }
}
