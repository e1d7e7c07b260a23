include = "signoff/nanay_srch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/nanay_srch/synth.v"
def = "build/nanay_srch/finish.def"
gds = "build/nanay_srch/nanay_srch.gds"

[[mode]]
name = "func"
sdc = ["constraints/nanay_srch/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nanay_srch/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/nanay_srch/mbist.sdc"]

[[macro]]
name = "srch_slice"
lef = "build/srch_slice/srch_slice.lef"
gds = "build/srch_slice/srch_slice.gds"
lib = { slow = "build/srch_slice/srch_slice_slow.lib", typical = "build/srch_slice/srch_slice_typ.lib", fast = "build/srch_slice/srch_slice_fast.lib" }

[[timing.port]]
name = ["sample_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["finger_*", "peak_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["drc_*"]
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 30]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 30]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan"
