# FANOUT TREES
proc repeater {master} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [$master getName]]
}

# Walks a port's net through buffers and inverters and returns the largest load count on any
# net of the tree, and the number of nets in it.
proc fanout_tree {port_name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $port_name"
  }
  set pending [list [$bterm getNet]]
  set largest 0
  set count 0
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    incr count
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[repeater $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    set largest [expr {max($largest, $loads)}]
  }
  return [list $largest $count]
}

proc require_fanout_tree {port_name limit} {
  lassign [fanout_tree $port_name] largest count
  puts "fanout tree of $port_name: $count nets, largest load count $largest"
  if {$largest > $limit} {
    error "$port_name drives $largest loads on one net, over the limit of $limit"
  }
}

# CLOCK PORTS
# The tree builder can leave a clock of a few registers without a tree. Such a port gets one
# buffer, so that the port itself drives a single cell.
proc buffer_bare_clock {port_name buffer_cell} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port_name] getNet]
  set loads [llength [$net getITerms]]
  if {$loads > 1 || ($loads == 1 && ![repeater [[[lindex [$net getITerms] 0] getInst] getMaster]])} {
    puts "clock port $port_name drives $loads pins directly: buffered"
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -buffer_name ${port_name}_root -net_name ${port_name}_root
  }
}
