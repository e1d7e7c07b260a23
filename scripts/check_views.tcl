if {![info exists ::env(VIEWS_INPUTS)] || ![file readable $::env(VIEWS_INPUTS)]} {
  puts "check_views: FAIL: no inputs file; run scripts/check_views.py"
  exit 2
}
source $::env(VIEWS_INPUTS)
source flow/common/settings.tcl

set failures 0
# Faults past the first 20 are counted and left to the table.
proc fault {message} {
  incr ::failures
  if {$::failures <= 20} {
    puts "check_views: FAIL: $message"
  }
}

proc name_of {object} {
  if {$object eq "NULL"} {
    return ""
  }
  return [get_name $object]
}

# VIEWS
# The kit's cells of the view's corner come in for the driving cell of the budgets only.
read_liberty $lib_file
read_liberty $kit_lib
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  fault "no single cell $top in $lib_file"
  exit 1
}

# The timer reads no LEF, so the macro's pins are taken from its text, line by line.
set input [open $lef_file]
set lef_pins {}
set lef_supplies {}
set in_macro 0
set pin ""
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  lassign $words first second
  if {$first eq "MACRO"} {
    set in_macro [expr {$second eq $top}]
  } elseif {!$in_macro} {
    continue
  } elseif {$first eq "PIN"} {
    set pin $second
    set direction ""
    set use SIGNAL
  } elseif {$pin ne "" && $first eq "DIRECTION"} {
    set direction [string tolower $second]
  } elseif {$pin ne "" && $first eq "USE"} {
    set use $second
  } elseif {$pin ne "" && $first eq "END" && $second eq $pin} {
    if {$use in {POWER GROUND}} {
      dict set lef_supplies $pin $use
    } else {
      dict set lef_pins $pin $direction
    }
    set pin ""
  } elseif {$first eq "END" && $second eq $top} {
    set in_macro 0
  }
}
close $input
if {![dict size $lef_pins]} {
  fault "no pins of macro $top in $lef_file"
  exit 1
}

set lib_pins {}
set lib_supplies {}
set netlist {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    lappend lib_supplies [get_name $port]
  } elseif {[$port is_bus]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set lib_pins [get_name $member] [sta::liberty_port_direction $member]
    }
    $members finish
  } else {
    dict set lib_pins [get_name $port] [sta::liberty_port_direction $port]
  }
}
$ports finish

foreach row $netlist_ports {
  lassign $row name direction
  dict set netlist $name $direction
  foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
    if {![dict exists $pins $name]} {
      fault "$name: netlist port without a $view pin"
    } elseif {[dict get $pins $name] ne $direction} {
      fault "$name: $direction in the netlist, [dict get $pins $name] in the $view view"
    }
  }
}
foreach {view pins} [list LEF $lef_pins Liberty $lib_pins] {
  foreach name [dict keys $pins] {
    if {![dict exists $netlist $name]} {
      fault "$name: $view pin that the netlist does not have"
    }
  }
}
foreach net {VDD VSS} type {POWER GROUND} {
  if {![dict exists $lef_supplies $net] || [dict get $lef_supplies $net] ne $type} {
    fault "$net: no $type pin in the LEF"
  }
  if {$net ni $lib_supplies} {
    fault "$net: no supply pin in the Liberty"
  }
}
puts [format "check_views: %d netlist ports, %d LEF pins (%d supplies), %d Liberty pins (%d supplies)" \
  [dict size $netlist] [dict size $lef_pins] [dict size $lef_supplies] [dict size $lib_pins] [llength $lib_supplies]]

# ARCS
# Each port's arcs by role, and the clock pin each arc is related to.
set arcs {}
set related {}
foreach set [$cell timing_arc_sets] {
  set role [$set role]
  set from [name_of [$set from]]
  set to [name_of [$set to]]
  switch -- $role {
    setup - hold - recovery - removal {
      dict lappend arcs $to $role
      dict set related $to $from
    }
    "Reg Clk to Q" {
      dict lappend arcs $to launch
      dict set related $to $from
    }
    combinational {
      dict lappend arcs $to from_input
      dict lappend arcs $from to_output
    }
    "min clock tree path" - "max clock tree path" {
      dict lappend arcs $to tree
    }
    default {
      dict lappend arcs $to $role
    }
  }
}

proc has {port roles} {
  if {![dict exists $::arcs $port]} {
    return 0
  }
  foreach role $roles {
    if {$role in [dict get $::arcs $port]} {
      return 1
    }
  }
  return 0
}

set clock_ports {}
foreach name [dict keys $netlist] {
  set direction [dict get $netlist $name]
  if {$name in $static_ports} {
    continue
  }
  if {[has $name tree]} {
    lappend clock_ports $name
  } elseif {$direction eq "input"} {
    if {![has $name {setup recovery to_output}]} {
      fault "$name: input without a setup arc or a path to an output"
    }
    if {$name ni $asynchronous_ports && ![has $name {hold removal to_output}]} {
      fault "$name: input without a hold arc or a path to an output"
    }
  } elseif {![has $name {launch from_input}]} {
    fault "$name: output without a clock-to-output or combinational arc"
  }
}
puts "check_views: clock pins [lsort $clock_ports], static [lsort $static_ports], no hold check on [lsort $asynchronous_ports]"

# BUDGETS
if {[catch {read_verilog $wrapper; link_design view_check} message]} {
  fault "the views do not link against the netlist: $message"
  exit 1
}

set period_of {}
set reference {}
set budget {}
foreach row $clock_rows {
  lassign $row name period setup hold
  if {$name ni $clock_ports} {
    fault "clock $name of the budgets has no clock pin in the Liberty"
    continue
  }
  create_clock -name $name -period $period [get_ports $name]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
  dict set period_of $name $period
}
foreach name $clock_ports {
  if {![dict exists $period_of $name]} {
    fault "clock pin $name has no clock in the budgets of mode $mode"
  }
}
set_propagated_clock [all_clocks]

# Budgets count from the mean clock arrival at the port registers. The view gives only the
# earliest and latest register, so the reference is taken midway between the two.
foreach name [dict keys $period_of] {
  with_output_to_variable text [list report_clock_latency -clock $name -include_internal_latency -digits 6]
  if {![regexp {rise -> rise.*?\s(-?[0-9.]+)\s+(-?[0-9.]+) internal clock latency} $text -> early late]} {
    fault "clock $name: no internal latency in the Liberty"
    continue
  }
  dict set reference $name [expr {($early + $late) / 2.0}]
  puts [format "check_views: clock %s period %.3f ns, insertion %.3f to %.3f ns, budgets from %.3f ns" \
    $name [dict get $period_of $name] $early $late [dict get $reference $name]]
}

if {$driver ne ""} {
  set driver_pin [get_lib_pins -quiet */$driver/* -filter "direction == output"]
  if {[llength $driver_pin] != 1} {
    fault "driving cell $driver has no single output in the kit's Liberty"
  } else {
    foreach port [all_inputs] {
      if {[get_name $port] ni $clock_ports} {
        set_driving_cell -lib_cell $driver -pin [get_name $driver_pin] $port
      }
    }
  }
}
if {$load_ff ne ""} {
  set_load [expr {$load_ff / 1000.0}] [all_outputs]
}

# The tightest row binds: the latest arrival and the earliest change of every row that names the port.
foreach row $budget_rows {
  lassign $row name kind unit low high
  if {[dict get $netlist $name] ne $kind} {
    continue
  }
  if {![dict exists $related $name] || ![dict exists $reference [dict get $related $name]]} {
    fault "$name: $kind budget but no clock to count it from"
    continue
  }
  set clock [dict get $related $name]
  if {$unit eq "pct"} {
    set low [expr {$low * [dict get $period_of $clock] / 100.0}]
    set high [expr {$high * [dict get $period_of $clock] / 100.0}]
  }
  if {[dict exists $budget $name]} {
    lassign [dict get $budget $name] - old_low old_high
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set budget $name [list $clock $low $high]
}
dict for {name values} $budget {
  lassign $values clock low high
  set offset [dict get $reference $clock]
  if {[dict get $netlist $name] eq "input"} {
    set_input_delay -clock $clock -max [expr {$high + $offset}] [get_ports $name]
    set_input_delay -clock $clock -min [expr {$low + $offset}] [get_ports $name]
  } else {
    set_output_delay -clock $clock -max [expr {$high - $offset}] [get_ports $name]
    set_output_delay -clock $clock -min [expr {$low - $offset}] [get_ports $name]
  }
}

# PORT SLACK
set stream [open $report w]
puts $stream [format "%-18s %-6s %-8s %8s %8s %9s %9s  %s" port dir clock min_ns max_ns setup_ns hold_ns note]
set worst {setup {INF ""} hold {INF ""}}
set unbudgeted {}
foreach name [lsort -dictionary [dict keys $netlist]] {
  set direction [dict get $netlist $name]
  set clock [expr {[dict exists $related $name] ? [dict get $related $name] : "-"}]
  if {$name in $static_ports} {
    puts $stream [format "%-18s %-6s %-8s %8s %8s %9s %9s  %s" $name $direction - - - - - static]
    continue
  }
  if {$name in $clock_ports} {
    puts $stream [format "%-18s %-6s %-8s %8s %8s %9s %9s  %s" $name $direction $name - - - - clock]
    continue
  }
  if {![dict exists $budget $name]} {
    lappend unbudgeted $name
    puts $stream [format "%-18s %-6s %-8s %8s %8s %9s %9s  %s" $name $direction $clock - - - - "no budget"]
    continue
  }
  lassign [dict get $budget $name] clock low high
  set port [get_ports $name]
  set note ""
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  foreach check {setup hold} slack [list $setup $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      if {$check eq "hold" && $name in $asynchronous_ports} {
        continue
      }
      fault "$name: no $check path against its budget"
      append note " no $check path"
      continue
    }
    if {$slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $name]
    }
    if {$slack < 0} {
      fault [format "%s: %s slack %.3f ns against a budget of %.3f ns on %s" $name $check $slack \
        [expr {$check eq "setup" ? $high : $low}] $clock]
      append note " $check"
    }
  }
  foreach value {setup hold} {
    if {[string is double -strict [set $value]] && abs([set $value]) < 1e6} {
      set $value [format %.3f [set $value]]
    }
  }
  puts $stream [format "%-18s %-6s %-8s %8.3f %8.3f %9s %9s  %s" $name $direction $clock $low $high \
    $setup $hold [string trim $note]]
}
close $stream

puts "check_views: [dict size $budget] ports against budgets, none on [lsort -dictionary $unbudgeted] by the tables"
foreach check {setup hold} {
  lassign [dict get $worst $check] slack name
  if {$name ne ""} {
    puts [format "check_views: worst %s slack %.3f ns at %s" $check $slack $name]
  }
}

# SIGN-OFF'S REFERENCE
# Sign-off counts each budget from its register nearest the mean arrival, early for hold and
# late for setup, and derates every cell and net. The port slacks are taken again that way, with
# the clock pins driven too, so that they can be set beside sign-off's own.
set_timing_derate -early -cell_delay $derate_early
set_timing_derate -early -net_delay $derate_early
set_timing_derate -late -cell_delay $derate_late
set_timing_derate -late -net_delay $derate_late
if {$driver ne "" && [llength $driver_pin] == 1} {
  foreach name $clock_ports {
    set_driving_cell -lib_cell $driver -pin [get_name $driver_pin] -input_transition_rise 0 \
      -input_transition_fall 0 [get_ports $name]
  }
}
set signoff_latency {}
foreach row $signoff_reference {
  lassign $row name early late
  dict set signoff_latency $name [list $early $late]
}
set stream [open $port_slacks w]
dict for {name values} $budget {
  lassign $values clock low high
  if {![dict exists $signoff_latency $clock]} {
    fault "clock $clock has no reference register in sign-off's table"
    continue
  }
  lassign [dict get $signoff_latency $clock] early late
  if {[dict get $netlist $name] eq "input"} {
    set_input_delay -clock $clock -max [expr {$high + $late}] [get_ports $name]
    set_input_delay -clock $clock -min [expr {$low + $early}] [get_ports $name]
  } else {
    set_output_delay -clock $clock -max [expr {$high - $late}] [get_ports $name]
    set_output_delay -clock $clock -min [expr {$low - $early}] [get_ports $name]
  }
}
foreach name [lsort -dictionary [dict keys $budget]] {
  set port [get_ports $name]
  puts $stream "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $stream

if {$failures} {
  puts "check_views: $corner: FAIL, $failures faults, table in $report"
  exit 1
}
puts "check_views: $corner: PASS, table in $report"
