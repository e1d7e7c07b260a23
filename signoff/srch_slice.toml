include = ["signoff/srch_slice.limits.toml"]
design = "designs/srch_slice.json"

[files]
synth = "build/srch_slice/synth.v"
def = "build/srch_slice/finish.def"
gds = "build/srch_slice/srch_slice.gds"

# The slice is fed at its centre tap alone: VDD on the centre strap, VSS one strap
# pitch east, under the chip's straps 6 um either side of the die's long centerline.
[power]
sources.VDD = [["TopMetal1", 698.88, 695.85]]
sources.VSS = [["TopMetal1", 748.88, 683.85]]

# Over 10,000 cells the release runs the kit's main DRC rules alone; we run the same
# set, because the extra rules take hours at this size.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/srch_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srch_slice/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/srch_slice/mbist.sdc"]

[[timing.port]]
name = ["bcast_in_*", "grant_in_*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["bcast_out_*", "grant_out_*"]
output_ns = [0.0, 6.3]

[[timing.port]]
name = ["result_in_*", "result_out_ready", "room_in"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["result_out_*", "result_in_ready", "room_out"]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["mbist_start", "slice_id*"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "the core reset is released through the slice's own two-stage synchronizer"

# The slice is tested where it stands, so the top's SRAMs are in its bench too.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
