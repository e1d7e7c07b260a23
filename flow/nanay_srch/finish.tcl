source flow/common/settings.tcl
source flow/common/libraries.tcl
source flow/common/grid_procs.tcl
source flow/common/corners.tcl
source flow/common/handoff.tcl
set level nanay_srch
set_thread_count $thread_count

load_stage $level route
read_tree_constraints $level

# FILLERS
# Filler cells only: decap cells placed after detailed routing break Metal1 spacing.
filler_placement $filler_cells
connect_supplies
check_placement -verbose
write_stage $level finish

# HAND-OFF
write_netlists $level
copy_constraints $level
merge_gds $level finish
extract_corners [stage_file $level $level]
report_corners $level finish
