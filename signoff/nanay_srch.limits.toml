kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "mbist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["sample_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["finger_*", "peak_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["drc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["tms", "tdi", "tdo", "trst_n"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_dwell_cycles"
max = 640

[[goal]]
figure = "die_area_um2"
max = 10048400

# Peak draw: the workload run's sustained span, from the start of its measured span
# (four slices searching, twelve fingers tracking, DRC active) to the stop of its stream.
[power]
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"
