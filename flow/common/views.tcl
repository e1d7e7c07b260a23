source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/corners.tcl
set level $::env(LEVEL)
set_thread_count $thread_count

# One corner a session, because a view written with several corners loaded takes the slow
# corner's clock-to-output at the fast one, which hides hold misses at the top.
set corner $::env(CORNER)
if {![info exists corner_name($corner)]} {
  error "unknown corner $corner"
}
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
} else {
  set stage finish
}

read_db [stage_file $level $stage.odb]
if {![[ord::get_db_block] designIsRouted]} {
  error "$stage.odb is not routed"
}
read_libraries $level $corner
set_extraction_rules_file -flow $rc_rules
read_wire_values

# CONSTRAINTS WITHOUT DRIVING CELLS
# The timing model would count the clock port's driving cell into every arc, so the views are
# written from copies of the constraints without set_driving_cell.
if {[info exists ::env(FUNC_SDC)]} {
  set sdc $::env(FUNC_SDC)
} else {
  set sdc constraints/$level/func.sdc
}
set copies [stage_file $level views_sdc]
file mkdir $copies
foreach file [glob [file dirname $sdc]/*.sdc] {
  set input [open $file]
  set text [read $input]
  close $input
  set output [open $copies/[file tail $file] w]
  foreach line [split [string trimright $text \n] \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $output $line
    }
  }
  close $output
}
set ::clock_tree_built 1
read_sdc $copies/[file tail $sdc]
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $rc_rules
write_spef [stage_file $level views_$corner.spef]
scale_spef_capacitance [stage_file $level views_$corner.spef] $corner
read_spef -corner $corner [stage_file $level views_$corner.spef]
puts [format "views %s: setup %.3f ns, hold %.3f ns" $corner \
  [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]

write_timing_model -corner $corner -library_name ${level}_$corner_name($corner) \
  [stage_file $level ${level}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [stage_file $level $level.lef]
}
