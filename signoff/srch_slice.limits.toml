kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[limits]
ir_drop_pct = 0.9

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 8.477
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "die_area_um2"
max = 1928500

# Peak draw: the workload run's sustained span, from the start of its measured span
# (four slices searching, twelve fingers tracking, DRC active) to the stop of its stream.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
