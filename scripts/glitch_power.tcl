set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(GLITCH_NETLIST)
set spef $::env(GLITCH_SPEF)
set ports $::env(GLITCH_PORTS)
set saif $::env(GLITCH_SAIF)
set out $::env(GLITCH_OUT)

foreach path [list $netlist $spef $ports $saif] {
  if {![file readable $path]} { puts "glitch_power: FAIL: missing $path"; exit 1 }
}

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram [lsort -unique [exec grep -o {RM_IHPSG13_[A-Za-z0-9_]*} $netlist]] {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design srch_slice
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports

# ACTIVITY
read_saif -scope $::env(GLITCH_SCOPE) $saif

# At least 95% of the pins with a net must have their activity from the window, as sign-off asks.
set pins 0
set missing 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lsearch -exact {saif user} [lindex [get_property $pin activity] 2]] < 0} { incr missing }
  }
}
puts "glitch_power: $pins pins, $missing without activity from the window"
if {$pins == 0 || $missing > 0.05 * $pins} {
  puts "glitch_power: FAIL: fewer than 95% of the pins have their activity"
  exit 1
}

report_power -digits 6 > $out.rpt
report_power -digits 6
set table [open $out.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table
puts "glitch_power: wrote $out.rpt and $out.tsv"
