# Run from the project root: gatesyn tools/synth.tcl LEVEL OUTDIR [THREADS]
lassign $argv level out threads
if {$level ni {srch_slice nanay_srch} || $out eq ""} {
    error "usage: gatesyn tools/synth.tcl srch_slice|nanay_srch OUTDIR \[THREADS\]"
}
if {$threads eq ""} { set threads 4 }
file mkdir $out
set_thread_count $threads

# LIBRARIES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are swapped in after the floorplan, so synthesis must not use them as enable flops.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn*}
# The kit marks its gating cell dont_use, and synthesis is to infer it.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SOURCES
set sources {}
set includes {}
set list [open rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*$} $line {}]]
    if {$line eq "" || [string match #* $line]} continue
    if {[string match +incdir+* $line]} {
        lappend includes -include [string range $line 8 end]
    } else {
        lappend sources $line
    }
}
close $list
set boxes {}
if {$level eq "nanay_srch"} { set boxes {-blackbox srch_slice} }
read_rtl -top $level {*}$includes {*}$boxes {*}$sources

# REGISTERS AND CLOCK GATES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells sg13g2_slgcp_1

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/$level/func.sdc
# A clock gate that the RTL instantiates stays, also where its enable is constant.
set gates [get_cells -hierarchical -quiet u_cell]
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/synth.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -group_path_count 10 -format end -digits 3 > $out/paths.rpt
report_checks -path_count 1 -digits 3 >> $out/paths.rpt
report_wns -digits 3 > $out/wns.rpt
report_checks -group_path_count 2000 -format end -digits 3 > $out/endpoints.rpt
