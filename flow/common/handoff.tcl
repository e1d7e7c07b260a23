# HAND-OFF VIEWS
# Netlists, parasitics, constraints and GDS are named after the level, and an ECO writes them
# again. The SPEF files are for reference only, since sign-off extracts its own.
proc write_netlists {level} {
  write_verilog [stage_file $level $level.v]
  write_verilog -include_pwr_gnd [stage_file $level ${level}_power.v]
}

proc copy_constraints {level} {
  set folder [stage_file $level sdc]
  file mkdir $folder
  foreach sdc [glob constraints/$level/*.sdc] {
    file copy -force $sdc $folder
  }
}

proc merge_gds {level stage} {
  global tech_lef cell_lef sram_dir level_srams platform_dir
  set lefs [list $tech_lef $cell_lef]
  set gds [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
  foreach sram $level_srams($level) {
    lappend lefs $sram_dir/lef/$sram.lef
    lappend gds $sram_dir/gds/$sram.gds
  }
  # The slice's GDS holds its own copies of the kit cells, which the merge checks against the
  # kit's files and folds into them, so it goes in apart from those.
  set blocks {}
  if {$level eq "nanay_srch"} {
    lappend lefs [stage_file srch_slice srch_slice.lef]
    lappend blocks [stage_file srch_slice srch_slice.gds]
  }
  # The reader takes relative LEF paths from the DEF's folder, so every path goes in whole.
  set lefs [lmap file $lefs {file normalize $file}]
  set gds [lmap file $gds {file normalize $file}]
  set blocks [lmap file $blocks {file normalize $file}]
  foreach file [concat $lefs $gds $blocks] {
    if {![file exists $file]} {
      error "GDS merge: missing $file"
    }
  }
  exec klayout -zz -r flow/common/merge_gds.py \
    -rd def=[stage_file $level $stage.def] -rd lefs=[join $lefs] -rd gds=[join $gds] \
    -rd blocks=[join $blocks] -rd map=$platform_dir/sg13g2.map -rd out=[stage_file $level $level.gds] \
    >@ stdout 2>@ stderr
}
