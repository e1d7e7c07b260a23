set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set netlist $::env(GLITCH_NETLIST)
set spef $::env(GLITCH_SPEF)
set ports $::env(GLITCH_PORTS)
set sdf $::env(GLITCH_SDF)

foreach path [list $netlist $spef $ports] {
  if {![file readable $path]} { puts "glitch_sdf: FAIL: missing $path"; exit 1 }
}

# TYPICAL CORNER
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram [lsort -unique [regexp -all -inline {RM_IHPSG13_[A-Za-z0-9_]+} [exec grep -o {RM_IHPSG13_[A-Za-z0-9_]*} $netlist]]] {
  read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
}
read_verilog $netlist
link_design srch_slice

# The extractor writes its divider in the header, and the names below follow it.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Drivers and loads of the ports as sign-off's power check sets them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
report_parasitic_annotation -report_unannotated

write_sdf -divider . -digits 4 -include_typ -no_timestamp $sdf
puts "glitch_sdf: wrote $sdf"

# INPUT TIMING
# The clock's latency to the registers and the input paths, against which the input delay of
# the timed run is chosen. They come after the SDF, so they do not change it.
create_clock -name clk -period 8.477 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
report_clock_latency -clock clk
report_checks -path_delay min -from [all_inputs] -format end -group_path_count 3
report_checks -path_delay max -from [all_inputs] -format end -group_path_count 3
