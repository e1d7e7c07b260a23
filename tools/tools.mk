# TOOLS
GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

# Thread counts stay out of these lines, so that they never enter a content stamp.
SYNTH = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -no_init -no_splash -exit
SIM = $(POPPY) sim
EQUIV = $(EQCHECK) --config
REF = $(GATESYN) ref
export SIM

# The timed gate-level run of the glitch share (make glitch) holds its simulator options here.
GLITCH_SIM = tools/glitch_sim.sh
export POPPY

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIB = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLICE_SRAM_LIB = $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# SYNTHESIS
$(BUILD)/srch_slice/synth.v $(BUILD)/nanay_srch/synth.v: $(BUILD)/%/synth.v: $(BUILD)/%/synth.sha256
	$(SYNTH) $* $(BUILD)/$* $(NUM_THREADS) > $(BUILD)/$*/synth.log 2>&1 || { tail -n 20 $(BUILD)/$*/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$*/synth.log

# LAYOUT
# A stage reads and writes $(BUILD_DIR)/LEVEL/STAGE.odb itself; see flow/common/libraries.tcl.
layout_stage = LEVEL=$(1) STAGE=$(2) $(PNR) -threads $(NUM_THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl

# Each corner's view is written in a session of its own: view SCRIPT CORNER STAGE
layout_view = LEVEL=srch_slice CORNER=$(2) VIEW_STAGE=$(3) ABSTRACT_STAGE=$(3) $(PNR) -threads $(NUM_THREADS) -log $(BUILD)/srch_slice/$(1)_$(2).log flow/srch_slice/$(1).tcl

# The top's views for the chip: view LEVEL CORNER STAGE
layout_level_view = LEVEL=$(1) CORNER=$(2) VIEW_STAGE=$(3) $(PNR) -threads $(NUM_THREADS) -log $(BUILD)/$(1)/views_$(2).log flow/$(1)/views.tcl

# An ECO round on a finished level: eco LEVEL FROM
layout_eco = LEVEL=$(1) ECO_FROM=$(2) $(if $(ECO_PARASITICS),ECO_PARASITICS=$(ECO_PARASITICS)) $(PNR) -threads $(NUM_THREADS) -log $(BUILD)/$(1)/eco.log flow/$(1)/eco.tcl

# Netlist of a layout stage, for the equivalence check
$(foreach stage,$(STAGES) eco,$(BUILD)/srch_slice/$(stage).v): %.v: %.odb
	echo 'read_db $<' > $@.tcl
	echo 'write_verilog $@' >> $@.tcl
	$(PNR) -threads $(NUM_THREADS) -log $@.log $@.tcl

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below. The reference leaves out scan_out,
# which the layout drives and the RTL ties low.
EQ_WORK = $(BUILD)/srch_slice/eqcheck
$(EQ_WORK)/in/ref.v: $(BUILD)/srch_slice/synth.v
	mkdir -p $(@D)
	$(REF) --top srch_slice --lib $(SLOW_LIB) --lib $(SLICE_SRAM_LIB) --remove-port scan_out \
	  --findings $(@D)/ref.findings --threads $(NUM_THREADS) -o $@ -f rtl/files.f

equiv-slice: $(EQ_WORK)/in/ref.v $(SLICE_NETLIST)
	python3 tools/eqcheck_job.py --top srch_slice --clock clk --netlist $(SLICE_NETLIST) \
	  --work $(EQ_WORK) --hints $(BUILD)/srch_slice/hints --lib $(SLOW_LIB) --lib $(SLICE_SRAM_LIB) \
	  --threads $(NUM_THREADS) $(if $(filter %synth.v,$(SLICE_NETLIST)),,--scan)
	cd $$(realpath $(EQ_WORK)) && $(EQUIV) job.yaml
