source flow/common/settings.tcl
source flow/common/libraries.tcl

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_SDC)
set sdc [need_file constraints/nanay_srch/$mode.sdc]

# VIEWS
# Both corners in one session, so that each budget's reference pin is the register nearest
# the mean arrival at the slow and the fast corner alike.
need_file [stage_file srch_slice srch_slice_slow.lib]
need_file [stage_file srch_slice srch_slice_fast.lib]
read_libraries nanay_srch {slow fast}
read_verilog [need_file [stage_file nanay_srch nanay_srch.v]]
link_design nanay_srch
foreach corner {slow fast} {
  read_spef -corner $corner [need_file [stage_file nanay_srch nanay_srch_$corner.spef]]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REFERENCE PINS
# Sign-off times one corner a session, so at each corner the project SDC counts from the
# register nearest that corner's mean. No single register of ring_clk or tck is within 1 ps of
# both, so each clock's reference is the clock network pin, register or tree buffer, whose
# arrival follows theirs from corner to corner within 0.1 ps, and nearest to them among those.
# The budgets of that clock then take the offset, a few picoseconds at most.
proc rising {pin clock} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock]} {
    return {}
  }
  return [dict get $times $clock]
}

set tree_pins {}
foreach cell [get_cells *] {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] && [sta::is_clock [lindex $outputs 0]] && ![get_property $cell is_hierarchical]} {
    set tree_pins [concat $tree_pins [get_pins -of_objects $cell]]
  }
}

set chosen {}
foreach clock [all_clocks] {
  lassign [::clock_arrival::measure $clock] name registers means
  if {![dict size $means]} {
    error "clock $name has no registers after the tree"
  }
  set target {}
  dict for {corner mean} $means {
    set ranked {}
    foreach pin [dict keys $registers] {
      set times [rising $pin $name]
      if {[dict exists $times $corner]} {
        lappend ranked [list [expr {abs([dict get $times $corner] - $mean)}] [get_full_name $pin] [dict get $times $corner]]
      }
    }
    dict set target $corner [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
  }
  set best {}
  foreach pin [concat [dict keys $registers] $tree_pins] {
    set times [rising $pin $name]
    if {[dict size $times] != [dict size $target]} {
      continue
    }
    set offsets [lmap {corner time} $target {expr {[dict get $times $corner] - $time}}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    lappend best [list [expr {($high - $low) / 2}] [get_full_name $pin] [expr {($high + $low) / 2}]]
  }
  set close [lmap row $best {expr {[lindex $row 0] <= 1e-13 ? [list [expr {abs([lindex $row 2])}] {*}$row] : [continue]}}]
  if {[llength $close]} {
    set best [lmap row [lsort -real -index 0 [lsort -index 2 $close]] {lrange $row 1 end}]
  } else {
    set best [lsort -real -index 0 [lsort -index 1 $best]]
  }
  lassign [lindex $best 0] error pin shift
  set shift [expr {round($shift * 1e13) / 1e4}]
  dict set chosen $name [list $pin $shift]
  puts [format "write_handoff_sdc: %s counts from %s, input delays %+.4f ns, output delays %+.4f ns, within %.3f ps of the corners' own references" \
    $name $pin [expr {-$shift}] $shift [expr {$error * 1e12}]]
}

# WRITE
# The sign-off procedures resolve to plain -reference_pin options here, so the written file
# sources nothing. Each budget then gets its clock's reference pin.
file mkdir [file dirname $out]
write_sdc -no_timestamp -digits 6 $out.tmp
set stream [open $out.tmp]
set lines {}
foreach line [split [read $stream] \n] {
  if {[regexp {^(set_(input|output)_delay) (\S+) (\-clock \[get_clocks \{(\S+)\}\].*\-reference_pin \[get_pins \{)[^\}]*(\}\].*)$} \
         $line -> command kind value middle clock tail]} {
    lassign [dict get $chosen $clock] pin shift
    set value [expr {$kind eq "input" ? $value - $shift : $value + $shift}]
    set line [format "%s %.6f %s%s%s" $command $value $middle $pin $tail]
  }
  lappend lines $line
}
close $stream
set text [join $lines \n]
set stream [open $out w]
puts -nonewline $stream $text
close $stream
file delete $out.tmp
if {[regexp -line {^\s*(source|read_sdc)\M.*$} $text line]} {
  error "$out still reads another file: $line"
}
puts "write_handoff_sdc: $mode, [regexp -all -line {\-reference_pin} $text] budgets with a reference pin, in $out"
