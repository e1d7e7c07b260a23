source flow/common/settings.tcl
source flow/common/libraries.tcl
set level srch_slice
set_thread_count $thread_count

# One corner a session, because a view written with several corners loaded takes the slow
# corner's clock-to-output at the fast one.
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
} else {
  set corner slow
}
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
} else {
  set stage place
}

read_db [stage_file $level $stage.odb]
read_libraries $level $corner
read_constraints $level
read_wire_values
if {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

write_abstract_lef -bloat_occupied_layers [stage_file $level $level.lef]
write_timing_model -corner $corner -library_name ${level}_$corner_name($corner) \
  [stage_file $level ${level}_$corner.lib]
