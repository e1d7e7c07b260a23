# LIBRARIES
if {[info exists ::env(FLOW_HOME)]} {
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
} else {
  set platform_dir /opt/orfs/flow/platforms/ihp-sg13g2
}
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corners {slow fast}
set corner_name(slow) slow_1p08V_125C
set corner_name(fast) fast_1p32V_m40C
set sram_corner_name(slow) slow_1p08V_125C
set sram_corner_name(fast) fast_1p32V_m55C
set corner_name(typ) typ_1p20V_25C           ;# for the slice's typical view only
set sram_corner_name(typ) typ_1p20V_25C
set level_srams(srch_slice) {RM_IHPSG13_1P_256x32_c2_bm_bist}
set level_srams(nanay_srch) {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
set thread_count 4
if {[info exists ::env(NUM_THREADS)]} { set thread_count $::env(NUM_THREADS) }

# FLOORPLAN
set site CoreSite
set row_height 3.78
set slice_die_width 1397.76           ;# the released outline, 2,912 sites
set slice_die_height 1379.70          ;# 363 rows and the margins
set slice_utilization_max 0.56        ;# cells after the scan swap and macros, over the core
set core_margin_x 4.80                 ;# die edge to core, ten sites
set core_margin_y 3.78                 ;# die edge to core, one row
set bay_channel 20.0                   ;# between bays
set side_channel [expr {$bay_channel / 2.0}]  ;# west and east die edges, so that bay k is centred on (2k+1)W/10
set edge_channel 18.90                 ;# north and south die edges, five rows
set sram_halo 10.0
set block_halo 2.0                     ;# rows stop this far from a slice
set sram_gap 20.0                      ;# between the two slice SRAMs
set top_sample_channel 60.0            ;# logic between the two sample buffer SRAMs
set top_pin_channel 30.0               ;# under the finger state SRAM
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# TRACKS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set top_track_layers {TopMetal1}
set top_track_offset 1.46
set top_track_pitch 2.28

# POWER GRID
set rail_width 0.44
set strap_m5_width 2.6                 ;# between two rails, clear of the rails' via pads by the Metal5 spacing
set strap_m5_pitch 15.12               ;# four rows, one VDD and one VSS strap
set strap_m4_width 1.2
set strap_m4_offset 30.0               ;# from the TopMetal1 strap of the same net
set strap_tm1_width 10.0
set strap_tm1_step 50.0                ;# VDD to the next VSS strap
set tap_offset_y 6.0                   ;# chip straps' centres from the die's long centerline

# ROUTING
set signal_layers(srch_slice) {Metal1 Metal5}
set signal_layers(nanay_srch) {Metal1 TopMetal1}
set route_bottom_layer Metal2          ;# Metal1 is left to pin access
set forbidden_layers {TopMetal2}
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# PLACEMENT
set place_density 0.60

# SCAN
set scan_twin(sg13g2_dfrbp_1) sg13g2_sdfrbp_1
set scan_twin(sg13g2_dfrbp_2) sg13g2_sdfrbp_2
set scan_twin(sg13g2_dfrbpq_1) sg13g2_sdfrbpq_1
set scan_twin(sg13g2_dfrbpq_2) sg13g2_sdfrbpq_2
set scan_chains(srch_slice) 4
set scan_chains(nanay_srch) 9
set scan_clocks {clk ring_clk}         ;# clocks whose registers are scanned, tck stays out
