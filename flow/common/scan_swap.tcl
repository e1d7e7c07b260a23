source [file join [file dirname [info script]] scan_procs.tcl]

set block [ord::get_db_block]
set scan_enable [port_net $block scan_en]
set swapped 0
array unset left_plain

foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![info exists scan_twin($plain)]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock ni $scan_clocks} {
    incr left_plain($clock)
    continue
  }

  # SWAP BY REBUILDING
  # The scan twin has two pins more, which the database's own master swap refuses.
  set name [$inst getName]
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $scan_twin($plain)] "${name}_scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      [$twin findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $twin rename $name

  # TIE SCAN INPUTS
  # SCD holds the register's own Q until the chains are stitched, so that no input floats
  # and no shared tie net pulls the first placement together.
  [$twin findITerm SCE] connect $scan_enable
  [$twin findITerm SCD] connect [output_net $block $twin Q]
  incr swapped
}

# GATE TEST ENABLES
# Synthesis ties the test enable of the clock gates it infers low; scan must open them.
set opened 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || [$net getName] ne [$scan_enable getName]} {
    $test_pin disconnect
    $test_pin connect $scan_enable
    incr opened
  }
}
puts "scan swap: $opened inferred clock gates opened by scan_en"

puts "scan swap: $swapped registers"
foreach clock [lsort [array names left_plain]] {
  puts "scan swap: $left_plain($clock) registers on '$clock' left out"
}
if {$swapped == 0} {
  error "scan swap found no register to swap"
}
