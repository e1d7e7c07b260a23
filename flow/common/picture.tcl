source flow/common/settings.tcl
source flow/common/libraries.tcl
set level $::env(LEVEL)
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
} else {
  set stage place
}

read_lefs $level
read_def [stage_file $level $stage.def]

save_image -resolution 2 [stage_file $level $stage.png]
