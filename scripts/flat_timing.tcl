source flow/common/settings.tcl
source flow/common/libraries.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

set top_out [setting FLAT_TOP_OUT build/signoff/nanay_srch]
set slice_out [setting FLAT_SLICE_OUT build/signoff/srch_slice]
set sdc [setting FUNC_SDC constraints/nanay_srch/func.sdc]
set checks {slow setup fast hold}

# BOTH CORNERS
# Each corner is timed in a session of its own, because with two corners loaded a generated
# clock's latency mixes them.
if {![info exists ::env(FLAT_CORNER)]} {
  set failures {}
  set rows {}
  foreach {corner check} $checks {
    set ::env(FLAT_CORNER) $corner
    set log [file join [setting FLAT_LOG_DIR .] flat_timing_$corner.log]
    set status [catch {exec [info nameofexecutable] -no_init -exit [info script] >& $log} message]
    set found 0
    set stream [open $log]
    while {[gets $stream line] >= 0} {
      if {[regexp {^RESULT (\S+) (\S+) (\S+) (\S+) (.*)$} $line -> group kind slack count endpoint]} {
        lappend rows [list $corner $group $kind $slack $count $endpoint]
        incr found
        if {![string is double -strict $slack]} {
          lappend failures "$corner $group: no path found"
        } elseif {$slack < 0} {
          lappend failures "$corner $group: $kind slack $slack ns at $endpoint"
        }
      }
      if {[regexp {^(Error|\[ERROR)} $line]} {
        lappend failures "$corner: $line"
      }
    }
    close $stream
    if {$status != 0 || $found == 0} {
      lappend failures "$corner: the timing session failed, see $log"
    }
  }
  puts [format "%-6s %-18s %-6s %9s %8s  %s" corner paths check slack_ns failing endpoint]
  foreach row $rows {
    lassign $row corner group kind slack count endpoint
    puts [format "%-6s %-18s %-6s %9s %8s  %s" $corner $group $kind $slack $count $endpoint]
  }
  foreach failure $failures {
    puts "FAIL: $failure"
  }
  if {[llength $failures] > 0} {
    puts "flat_timing: FAIL"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# ONE CORNER
set corner $::env(FLAT_CORNER)
set check [dict get $checks $corner]
set delay [expr {$check eq "setup" ? "max" : "min"}]
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_$corner_name($corner).lib]
foreach sram $level_srams(nanay_srch) {
  read_liberty [need_file $sram_dir/lib/${sram}_$sram_corner_name($corner).lib]
}
read_verilog [need_file $slice_out/layout/final.v]
read_verilog [need_file $top_out/layout/final.v]
link_design nanay_srch

set slices [get_cells -quiet * -filter "ref_name == srch_slice"]
if {[llength $slices] != 4} {
  error "expected four slices, found [llength $slices]"
}
read_spef [need_file $top_out/parasitics/$corner_name($corner).spef]
foreach slice $slices {
  read_spef -path [get_full_name $slice] [need_file $slice_out/parasitics/$corner_name($corner).spef]
}

set ::clock_tree_built 1
read_sdc [need_file $sdc]
set_propagated_clock [all_clocks]

# PATHS ACROSS THE SLICE EDGES
proc report_group {name delay check pins} {
  if {[llength $pins] == 0} {
    puts "RESULT $name $check none 0 no-pins"
    return
  }
  set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "RESULT $name $check none 0 no-path"
    return
  }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths {
    if {[$path slack] < 0} {
      incr failing
    }
  }
  puts "RESULT $name $check [format %.3f [sta::time_sta_ui [$worst slack]]] $failing [get_full_name [$worst pin]]"
  report_checks -through $pins -path_delay $delay -format full_clock_expanded -digits 3
}

puts "flat timing at $corner_name($corner), $check"
set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  puts "RESULT all $check none 0 no-path"
} else {
  set worst [lindex $paths 0]
  puts "RESULT all $check [format %.3f [sta::time_sta_ui [$worst slack]]] - [get_full_name [$worst pin]]"
}
report_checks -path_delay $delay -format full_clock_expanded -digits 3
proc slice_pins {slices patterns} {
  set pins {}
  foreach slice $slices {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet [get_full_name $slice]/$pattern]]
    }
  }
  return $pins
}
report_group grant $delay $check [slice_pins $slices {grant_in_*}]
report_group broadcast $delay $check [slice_pins $slices {bcast_in_*}]
report_group results $delay $check [slice_pins $slices {result_out_* result_in_*}]
report_group slice_chain $delay $check [slice_pins $slices {grant_out_* bcast_out_* room_*}]
