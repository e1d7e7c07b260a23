# CORNERS
# Repair sees both corners at once. Extraction takes the platform's rules, which are the ones
# that sign-off reads for this kit, with the capacitance spread to the slow and fast corners as
# sign-off spreads it.
set rc_rules $platform_dir/rcx_patterns.rules

# MARGINS
set setup_margin 0.10
# Hold into the SRAMs needs 0.1 ns in hand at the fast corner. The margin is applied to every
# endpoint, since the router and extraction move short paths by a similar amount.
set hold_margin 0.10
set antenna_diode sg13g2_antennanp
set filler_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc load_stage {level stage} {
  global dont_use
  read_db [stage_file $level $stage.odb]
  read_libraries $level
  set_extraction_rules_file -flow $::rc_rules
  read_wire_values
  set_dont_use $dont_use
}

# The function mode holds scan_en by case analysis. The flow leaves it free, so that the
# shift paths from each register to the next scan input get hold repair as well.
proc read_tree_constraints {level} {
  set ::clock_tree_built 1
  read_constraints $level
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
  sram_hold_uncertainty
}

# The SRAMs' hold arcs are about 0.33 ns at the fast corner, and the router and sign-off's own
# extraction took up to 0.06 ns off the repaired slack of a path into one. The flow alone
# gives their clock pins 0.05 ns more hold uncertainty, so that repair leaves 0.15 ns there.
proc sram_hold_uncertainty {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend pins [get_pins [$inst getName]/A_CLK]
    }
  }
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold 0.10 $pins
  }
}

proc set_route_layers {level} {
  global route_bottom_layer signal_layers layer_adjustment
  set top [lindex $signal_layers($level) 1]
  set_routing_layers -signal $route_bottom_layer-$top
  foreach {layer adjustment} $layer_adjustment {
    if {$layer ne "TopMetal1" || $top eq "TopMetal1"} {
      set_global_routing_layer_adjustment $layer $adjustment
    }
  }
}

# EXTRACTION
# One extraction serves both corners, and each corner gets a file of its own with its
# capacitance scale.
proc extract_corners {prefix} {
  global corners rc_rules
  extract_parasitics -ext_model_file $rc_rules
  foreach corner $corners {
    write_spef ${prefix}_$corner.spef
    scale_spef_capacitance ${prefix}_$corner.spef $corner
  }
  foreach corner $corners {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# REPORTS
proc report_directory {level} {
  global build_root
  set reports [file join $build_root $level reports]
  file mkdir $reports
  return $reports
}

proc report_corners {level stage} {
  global corners
  set reports [report_directory $level]
  set summary [open $reports/${stage}_slack.rpt w]
  foreach corner $corners {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set line [format "%s %s: setup %.3f ns, hold %.3f ns" $stage $corner $setup $hold]
    puts $line
    puts $summary $line
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 3 > $reports/${stage}_setup_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} \
      -digits 3 > $reports/${stage}_hold_$corner.rpt
  }
  close $summary
  report_clock_latency -include_internal_latency -digits 3 > $reports/${stage}_latency.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt
  report_design_area
}
