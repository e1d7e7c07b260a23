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

proc read_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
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
