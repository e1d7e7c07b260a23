source flow/common/settings.tcl
source flow/common/libraries.tcl

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

set corner $::env(CHECK_CORNER)
set sdc [need_file $::env(CHECK_SDC)]
set out $::env(CHECK_OUT)
set build $::env(CHECK_BUILD)

# VIEWS
# One corner a session, as sign-off times it.
set build_root $build
need_file [stage_file srch_slice srch_slice_$corner.lib]
read_libraries nanay_srch $corner
read_verilog [need_file [stage_file nanay_srch nanay_srch.v]]
link_design nanay_srch
read_spef [need_file [stage_file nanay_srch nanay_srch_$corner.spef]]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PORT SLACK
set clocks [lmap clock [all_clocks] {get_name [lindex [get_property $clock sources] 0]}]
set stream [open $out.tmp w]
puts $stream "port\tsetup_ns\thold_ns"
foreach port [lsort -dictionary [lmap port [get_ports *] {get_name $port}]] {
  if {$port in $clocks} {
    continue
  }
  set values {}
  foreach property {slack_max slack_min} {
    set slack [get_property [get_ports $port] $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend values -
    } else {
      lappend values [format %.6f $slack]
    }
  }
  puts $stream [join [concat [list $port] $values] \t]
}
close $stream
file rename -force $out.tmp $out
puts "check_handoff_sdc: [llength [get_ports *]] ports timed at $corner with $sdc"
