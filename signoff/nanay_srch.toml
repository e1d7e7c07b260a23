include = ["signoff/nanay_srch.limits.toml"]
design = "design.json"
patience = 4

# The layout is release 1.3's, changed in metal alone. The synthesized netlist is the
# mended RTL's.
[files]
synth = "build/nanay_srch/synth.v"
def = "build/nanay_srch/finish.def"
gds = "build/nanay_srch/nanay_srch.gds"

[frozen]
start = "build/start/build/nanay_srch/finish.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]

# The five tap pairs of the chip's TopMetal2 straps, as the floorplan lists them.
[power]
sources.VDD = [["TopMetal1", 708.880, 714.750], ["TopMetal1", 2126.640, 714.750], ["TopMetal1", 3544.400, 714.750], ["TopMetal1", 4962.160, 714.750], ["TopMetal1", 6379.920, 714.750]]
sources.VSS = [["TopMetal1", 758.880, 702.750], ["TopMetal1", 2176.640, 702.750], ["TopMetal1", 3594.400, 702.750], ["TopMetal1", 5012.160, 702.750], ["TopMetal1", 6429.920, 702.750]]

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage", "u_drc_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the core reset is released through two-stage synchronizers, one in the top bay and one beside the DRC relay at the east edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func", "mbist"]
reason = "the ring reset is released through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.stage[1]"]
to = ["u_ring_node.u_ready_sync.meta", "u_ring_node.u_ready_sync.q"]
modes = ["func", "mbist"]
reason = "the core reset clears the ring node's ready synchronizer at once; it is released while cfg_ready has been low for 32 core cycles, so both stages load the same low value near the release and the ready level reaches the node through both stages"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_slice*.rst_n"]
modes = ["func", "mbist"]
reason = "each slice releases the core reset through its own two-stage synchronizer, checked at the slice's level"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cfg_req", "u_config_regs.cfg_ack", "u_config_regs.cfg_ready", "u_jtag_tap.mbist_go", "u_mbist_engine.any_fail", "u_mbist_engine.result_done", "u_mbist_engine.unit_fail"]
reason = "the ring's four-phase request and acknowledge, the core-ready level, the MBIST request (a level one TCK period long) and the MBIST result, whose done bit changes at least four core cycles away from its fail bits, each pass a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_addr", "u_ring_node.cfg_wdata", "u_ring_node.cfg_we"]
reason = "the access is held in ring_clk registers that never change while the request is high, and taken on clk only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_regs.cfg_rdata"]
reason = "the read data is held on clk from before the acknowledge rises and taken on ring_clk only after the acknowledge has passed its synchronizer"

# Over 10,000 cells the release runs the kit's main DRC rules alone; we run the same
# set, because the extra rules take hours at this size.
[decks]
extra_rules = false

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

[[fault]]
patch = "tests/faults/sram_bit_flip.patch"
fails = "bench:run/test=mbist"

[[fault]]
patch = "tests/faults/tap_idcode_decode.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/grant_extra_register.patch"
fails = "bench"
