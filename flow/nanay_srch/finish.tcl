source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/handoff.tcl
source flow/common/metal_eco.tcl
set level nanay_srch
set_thread_count $thread_count

load_start $level
read_tree_constraints $level
set_route_layers $level
set reports [report_directory $level]
set block [ord::get_db_block]

# START
# The start's grid keeps its tap landings.
file copy -force [start_file $level taps.csv] [stage_file $level taps.csv]
read_start_parasitics $level
report_corners $level eco_start
set slacks_before [eco_slacks]
eco_snapshot $block
set eco_edits {}
set eco_used {}
set eco_fanout 8                        ;# Liberty's default_max_fanout

global_route -start_incremental

# RING NODE: CORE RESET INTO THE READY SYNCHRONIZER
# Both stages take their clear from the nearest leaf of the core reset's tree, whose root is
# the test-mode mux behind u_reset_sync.
set ready_meta [eco_inst {u_ring_node.u_ready_sync.meta$_DFF_P_}]
set ready_out [eco_inst {u_ring_node.u_ready_sync.q$_DFF_P_}]
set reset_stage [eco_pin_net {u_reset_sync.stage[1]$_DFF_PN0_} Q]
set reset_root NULL
foreach iterm [$reset_stage getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A0" &&
      [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set reset_root [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$reset_root eq "NULL"} {
  error "metal ECO: no test-mode mux behind u_reset_sync.stage\[1\]"
}
lassign [eco_pin_point [$ready_meta findITerm RESET_B]] x y
set reset_leaf [eco_reset_leaf $reset_root $x $y 2]
eco_connect $ready_meta RESET_B $reset_leaf
eco_connect $ready_out RESET_B $reset_leaf

# RING NODE: PAUSE DROPS THE ACCESS
# _29124_ is the start's PAUSE & ready & ~ack, the condition on which PAUSE asked the core
# again. cfg_req now holds there, through a spare mux, and state[1] is cleared there, through
# a spare inverter and NOR, so that PAUSE goes to IDLE instead of REQUEST.
set drop [eco_net _29124_ _59812_/Y]
set request_flop [eco_inst {u_ring_node.cfg_req$_DFFE_PP0P_}]
set request_next [eco_pin_net {u_ring_node.cfg_req$_DFFE_PP0P_} D]
set request [eco_pin_net {u_ring_node.cfg_req$_DFFE_PP0P_} Q]
set request_hold [eco_take_spare spare_108_mux2 X eco_ring_request_next]
set mux [eco_inst spare_108_mux2]
eco_connect $mux A0 $request_next
eco_connect $mux A1 $request
eco_connect $mux S $drop
eco_connect $request_flop D $request_hold

set state_flop [eco_inst {u_ring_node.state[1]$_DFFE_PP0P_}]
set state_next [eco_pin_net {u_ring_node.state[1]$_DFFE_PP0P_} D]
set state_next_low [eco_take_spare spare_108_inv Y eco_ring_state1_next_n]
eco_connect [eco_inst spare_108_inv] A $state_next
set state_cleared [eco_take_spare spare_108_nor2 Y eco_ring_state1_next]
eco_connect [eco_inst spare_108_nor2] A $state_next_low
eco_connect [eco_inst spare_108_nor2] B $drop
eco_connect $state_flop D $state_cleared

# ROUTE
set rerouted [eco_route $level $block]
connect_supplies
check_placement -verbose
write_stage $level finish

# HAND-OFF
write_netlists $level
copy_constraints $level
merge_gds $level finish
extract_corners [stage_file $level $level]
report_corners $level finish
eco_report $level $block $slacks_before [eco_slacks] $rerouted
