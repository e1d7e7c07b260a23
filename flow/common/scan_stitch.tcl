source [file join [file dirname [info script]] scan_procs.tcl]

# ORDER BY LOCATION
# A group runs up the west half of its area and back down the east half, row by row, so that
# both ends lie near the scan pins on the south edge.
proc location_order {registers} {
  global row_height
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set xs {}
  foreach inst $registers {
    lappend xs [lindex [$inst getLocation] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach inst $registers {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_height * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    if {$x < $middle} {
      lappend up [list $row $along $inst]
    } else {
      lappend down [list $row [expr {-$along}] $inst]
    }
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $up]] {
    lappend order [lindex $item 2]
  }
  foreach item [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $down]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Cuts the registers into groups of equal size from west to east.
proc split_by_x {registers count} {
  set items {}
  foreach inst $registers {
    lappend items [list [lindex [$inst getLocation] 0] $inst]
  }
  set items [lsort -integer -index 0 $items]
  set groups {}
  set total [llength $items]
  for {set group 0} {$group < $count} {incr group} {
    set first [expr {$group * $total / $count}]
    set last [expr {($group + 1) * $total / $count - 1}]
    set members {}
    foreach item [lrange $items $first $last] {
      lappend members [lindex $item 1]
    }
    lappend groups $members
  }
  return $groups
}

# A chain must not end on a synchronizer's first stage, so the last other register moves to the end.
proc safe_end {order clock} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index] $clock]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  error "every register of a chain on $clock is a synchronizer's first stage"
}

# STITCH
# A link is a pair of pins, the scan input and the scan output of a register or of a slice.
proc stitch_chain {block index links} {
  set net [port_net $block "scan_in\[$index\]"]
  foreach link $links {
    lassign $link input output
    $input disconnect
    $input connect $net
    set net [output_net $block [$output getInst] [[$output getMTerm] getName]]
  }

  # The RTL ties scan_out low. The port now takes the chain's last output instead,
  # through its port buffer where placement has put one.
  set port [$block findBTerm "scan_out\[$index\]"]
  set old [$port getNet]
  set buffer NULL
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal] && [string match sg13g2_buf* [[[$pin getInst] getMaster] getName]]} {
        set buffer [$pin getInst]
      }
    }
  }
  if {$buffer ne "NULL"} {
    set input [$buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $port disconnect
    $port connect $net
  }
  if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
    foreach pin [$old getITerms] {
      set tie [$pin getInst]
      if {[string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    if {[llength [$old getITerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
}

proc register_links {registers} {
  set links {}
  foreach inst $registers {
    lappend links [list [$inst findITerm SCD] [$inst findITerm Q]]
  }
  return $links
}

proc clock_registers {block clock} {
  set registers {}
  foreach inst [scan_registers $block] {
    if {[clock_port [$inst findITerm CLK]] eq $clock} {
      lappend registers $inst
    }
  }
  return $registers
}
