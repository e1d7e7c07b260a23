# CLOCK TRACING
# Walks back from a clock pin through buffers, inverters and clock gates to the port that drives it.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin [[$driver getInst] getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {CLK A}} {
        set next $pin
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN REGISTERS
proc scan_masters {} {
  global scan_twin
  set names {}
  foreach plain [array names scan_twin] {
    lappend names $scan_twin($plain)
  }
  return $names
}

proc scan_registers {block} {
  set masters [scan_masters]
  set registers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend registers $inst
    }
  }
  return $registers
}

# A synchronizer's first stage takes D from a port, a constant or a register of another clock.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set driver [$pin getInst]
    set master [$driver getMaster]
    if {[string match *tie* [$master getName]]} {
      return 1
    }
    set clock_pin [$driver findITerm CLK]
    if {$clock_pin ne "NULL" && [clock_port $clock_pin] ne $clock} {
      return 1
    }
  }
  return 0
}
