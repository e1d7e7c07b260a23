NUM_THREADS ?= 4
BUILD ?= build
export NUM_THREADS
export BUILD_DIR = $(BUILD)

STAGES = floorplan pdn place cts route finish
VIEW_SCRIPT ?= views
VIEW_STAGE ?= finish
ECO_FROM ?= finish

# The slice's last netlist: that of its latest layout stage, else the synthesized one.
SLICE_LAST_DB = $(lastword $(wildcard $(foreach stage,$(STAGES) eco,$(BUILD)/srch_slice/$(stage).odb)))
SLICE_NETLIST = $(if $(SLICE_LAST_DB),$(SLICE_LAST_DB:.odb=.v),$(BUILD)/srch_slice/synth.v)

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: test test-function test-slice-function test-slice test-top model-test unit handoff signoff record own-checks own-checks-fail strict-antenna equiv-slice synth-slice synth-top abstract-slice eco-slice eco-top picture-slice picture-top FORCE
.PHONY: $(foreach stage,$(STAGES),$(stage)-slice $(stage)-top) start

# CONTENT STAMPS
# A stamp holds the sums of a stage's inputs and its command line, and is rewritten only when
# they change. Stages depend on their stamp alone, so dates never rebuild them.
define content_stamp
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.tmp
@echo '$(STAMP_COMMAND)' >> $@.tmp
@cmp -s $@.tmp $@ && rm -f $@.tmp || mv -f $@.tmp $@
endef

RTL = rtl/files.f $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[#+]/d' rtl/files.f 2>/dev/null)
# Hand-off and ECO pieces feed only the stages that source them, so that a change there
# does not redo the layout.
FLOW_HANDOFF = flow/common/handoff.tcl flow/common/merge_gds.py flow/common/eco.tcl flow/common/views.tcl
FLOW_SPARES = flow/common/spares.tcl
FLOW_METAL = flow/common/metal_eco.tcl
FLOW_COMMON = $(filter-out $(FLOW_HANDOFF) $(FLOW_SPARES) $(FLOW_METAL),$(wildcard flow/common/*.tcl))

# Release 1.3's databases, the start of the top's metal-only ECO.
START_COMMIT = 0da2fcf
START = $(BUILD)/start/build

# SYNTHESIS
synth-slice: $(BUILD)/srch_slice/synth.v
synth-top: $(BUILD)/nanay_srch/synth.v

$(BUILD)/srch_slice/synth.sha256 $(BUILD)/nanay_srch/synth.sha256: STAMP_COMMAND = $(SYNTH)
$(BUILD)/srch_slice/synth.sha256 $(BUILD)/nanay_srch/synth.sha256: $(BUILD)/%/synth.sha256: \
  $(RTL) constraints/%/func.sdc constraints/%/common.sdc tools/synth.tcl FORCE
	$(content_stamp)

# LAYOUT
SLICE_VIEWS = $(BUILD)/srch_slice/srch_slice.lef $(BUILD)/srch_slice/srch_slice_slow.lib $(BUILD)/srch_slice/srch_slice_typ.lib \
  $(BUILD)/srch_slice/srch_slice_fast.lib
input_floorplan_srch_slice = $(BUILD)/srch_slice/synth.v
input_floorplan_nanay_srch = $(BUILD)/nanay_srch/synth.v $(SLICE_VIEWS)
input_finish_nanay_srch = $(addprefix $(START)/nanay_srch/,finish.odb nanay_srch_slow.spef nanay_srch_fast.spef taps.csv) \
  $(FLOW_METAL)
before_pdn = floorplan
before_place = pdn
before_cts = place
before_route = cts
before_finish = route

# stage_rules LEVEL SHORT: a stamp, a database and a target for each stage of the level.
define stage_rules
$(foreach stage,$(STAGES),
$(BUILD)/$(1)/$(stage).sha256: STAMP_COMMAND = $(PNR) flow/$(1)/$(stage).tcl
$(BUILD)/$(1)/$(stage).sha256: $(if $(input_$(stage)_$(1)),$(input_$(stage)_$(1)),$(BUILD)/$(1)/$(before_$(stage)).odb) \
  flow/$(1)/$(stage).tcl $(FLOW_COMMON) $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/$(stage).odb: $(BUILD)/$(1)/$(stage).sha256
	$(call layout_stage,$(1),$(stage))

$(stage)-$(2): $(BUILD)/$(1)/$(stage).odb
)
endef

$(eval $(call stage_rules,srch_slice,slice))
$(eval $(call stage_rules,nanay_srch,top))

# The top's floorplan fixes its pins where the pin order note puts them.
$(BUILD)/nanay_srch/floorplan.sha256: doc/pin_order.rst

# The top's tree and timing read the routed slice views, and its GDS merge the slice's GDS.
$(BUILD)/nanay_srch/cts.sha256 $(BUILD)/nanay_srch/route.sha256 $(BUILD)/nanay_srch/finish.sha256: $(SLICE_VIEWS)
$(BUILD)/nanay_srch/finish.sha256 $(BUILD)/nanay_srch/eco.sha256: $(BUILD)/srch_slice/finish.odb
$(BUILD)/srch_slice/finish.sha256 $(BUILD)/nanay_srch/finish.sha256: $(FLOW_HANDOFF)

# Spare cells go in at placement, their flops' clocks with the tree, and the slice's pin diodes
# ahead of global routing.
$(foreach level,srch_slice nanay_srch,$(foreach stage,place cts route,$(BUILD)/$(level)/$(stage).sha256)): $(FLOW_SPARES)

# METAL-ONLY ECO
# Release 1.5 changes release 1.3's finished top in metal alone, in the top's finish stage.
# Release 1.3's own make rebuilds that database from its commit under start/, the slice
# included, whose sources are unchanged since. The tree keeps a link build -> ../build, so
# that its content stamps name build/... as the release's did.
$(BUILD)/start/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(START_COMMIT) | tar -x -C $(@D)
	mkdir -p $(START)
	ln -s ../build $(@D)/build

$(filter $(START)/%,$(input_finish_nanay_srch)) &: | $(BUILD)/start/src/Makefile
	$(MAKE) -C $(BUILD)/start/src NUM_THREADS=7 BUILD=build finish-top

start: $(BUILD)/start/src/Makefile
	$(MAKE) -C $(BUILD)/start/src NUM_THREADS=7 BUILD=build finish-top

# SLICE VIEWS FOR THE TOP
# The top can start early from placed views: make abstract-slice VIEW_SCRIPT=abstract VIEW_STAGE=place
abstract-slice: $(SLICE_VIEWS)

$(BUILD)/srch_slice/views.sha256: STAMP_COMMAND = $(PNR) flow/srch_slice/$(VIEW_SCRIPT).tcl $(VIEW_STAGE)
$(BUILD)/srch_slice/views.sha256: $(BUILD)/srch_slice/$(VIEW_STAGE).odb flow/srch_slice/$(VIEW_SCRIPT).tcl \
  $(FLOW_COMMON) $(FLOW_HANDOFF) $(wildcard constraints/srch_slice/*.sdc) FORCE
	$(content_stamp)

$(BUILD)/srch_slice/srch_slice_slow.lib $(BUILD)/srch_slice/srch_slice_typ.lib $(BUILD)/srch_slice/srch_slice_fast.lib: \
  $(BUILD)/srch_slice/srch_slice_%.lib: \
  $(BUILD)/srch_slice/views.sha256
	$(call layout_view,$(VIEW_SCRIPT),$*,$(VIEW_STAGE))

$(BUILD)/srch_slice/srch_slice.lef: $(BUILD)/srch_slice/srch_slice_slow.lib

# HAND-OFF
# The top's own views for the chip, one corner a session like the slice's.
TOP_VIEWS = $(BUILD)/nanay_srch/nanay_srch_slow.lib $(BUILD)/nanay_srch/nanay_srch_typ.lib \
  $(BUILD)/nanay_srch/nanay_srch_fast.lib
HANDOFF = $(BUILD)/handoff

$(BUILD)/nanay_srch/views.sha256: STAMP_COMMAND = $(PNR) flow/nanay_srch/views.tcl finish
$(BUILD)/nanay_srch/views.sha256: $(BUILD)/nanay_srch/finish.odb flow/nanay_srch/views.tcl \
  $(FLOW_COMMON) $(FLOW_HANDOFF) $(wildcard constraints/nanay_srch/*.sdc) FORCE
	$(content_stamp)

# The slow view session adds the tap landing pins to the LEF.
$(BUILD)/nanay_srch/views.sha256: scripts/lef_landing_pins.py scripts/check_taps.py

$(TOP_VIEWS): $(BUILD)/nanay_srch/nanay_srch_%.lib: $(BUILD)/nanay_srch/views.sha256
	$(call layout_level_view,nanay_srch,$*,finish)

# The finish stage of each level writes these beside its database, and the slow view session
# the top's LEF.
TOP_FILES = $(addprefix $(BUILD)/nanay_srch/,nanay_srch.gds nanay_srch.v nanay_srch_power.v \
  nanay_srch_slow.spef nanay_srch_fast.spef)
SLICE_FILES = $(addprefix $(BUILD)/srch_slice/,srch_slice.v srch_slice_power.v srch_slice_slow.spef \
  srch_slice_fast.spef)
$(TOP_FILES): $(BUILD)/nanay_srch/finish.odb
$(SLICE_FILES): $(BUILD)/srch_slice/finish.odb
$(BUILD)/nanay_srch/nanay_srch.lef: $(BUILD)/nanay_srch/nanay_srch_slow.lib

HANDOFF_MODES = func shift mbist
HANDOFF_NOTES = doc/integration.rst doc/pin_order.rst doc/power_grid.rst doc/power_taps.rst

# The views are gathered in a folder of their own and renamed only when every file is in, so
# that a hand-off that stops halfway is never taken for a whole one.
handoff: $(TOP_VIEWS) $(SLICE_VIEWS) $(BUILD)/nanay_srch/nanay_srch.lef $(TOP_FILES) $(SLICE_FILES)
	rm -rf $(HANDOFF) $(HANDOFF).partial
	mkdir -p $(HANDOFF).partial/sdc $(HANDOFF).partial/doc
	cp $(TOP_VIEWS) $(BUILD)/nanay_srch/nanay_srch.lef $(TOP_FILES) $(SLICE_FILES) $(HANDOFF).partial
	@for mode in $(HANDOFF_MODES); do \
	  echo "hand-off SDC: $$mode"; \
	  HANDOFF_MODE=$$mode HANDOFF_SDC=$(HANDOFF).partial/sdc/$$mode.sdc sta -threads $(NUM_THREADS) -no_init -exit \
	    scripts/write_handoff_sdc.tcl > $(BUILD)/nanay_srch/handoff_sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(BUILD)/nanay_srch/handoff_sdc_$$mode.log; echo "handoff: FAIL: $$mode.sdc" >&2; exit 1; }; \
	done
	@for note in $(HANDOFF_NOTES); do \
	  [ -f $$note ] || { echo "handoff: FAIL: $$note is missing; the views stay in $(HANDOFF).partial" >&2; exit 1; }; \
	done
	cp $(HANDOFF_NOTES) $(HANDOFF).partial/doc
	git describe --always --dirty > $(HANDOFF).partial/COMMIT
	cd $(HANDOFF).partial && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	mv $(HANDOFF).partial $(HANDOFF)
	@echo "handoff: $$(wc -l < $(HANDOFF)/SHA256SUMS) files in $(HANDOFF)"

# ECO
# eco_rules LEVEL SHORT: a round on the stage named by ECO_FROM.
define eco_rules
$(BUILD)/$(1)/eco.sha256: STAMP_COMMAND = $(PNR) flow/$(1)/eco.tcl $(ECO_FROM)
$(BUILD)/$(1)/eco.sha256: $(BUILD)/$(1)/$(ECO_FROM).odb flow/$(1)/eco.tcl $(FLOW_COMMON) $(FLOW_HANDOFF) $(wildcard constraints/$(1)/*.sdc) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.sha256
	$(call layout_eco,$(1),$(ECO_FROM))

eco-$(2): $(BUILD)/$(1)/eco.odb
endef

$(eval $(call eco_rules,srch_slice,slice))
$(eval $(call eco_rules,nanay_srch,top))

# PICTURES
# The placement of a stage's DEF, drawn into PICTURES/LEVEL/STAGE.png. The top draws the slice's
# latest layout inside each of its frames.
STAGE ?= finish
PICTURES ?= $(BUILD)
PICTURE_LEFS = $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(KIT_REF)/sg13g2_sram/lef
picture-slice:
	@mkdir -p $(PICTURES)/srch_slice
	python3 scripts/layout_picture.py $(BUILD)/srch_slice/$(STAGE).def --lef $(PICTURE_LEFS) --width 600 \
	  --out $(PICTURES)/srch_slice/$(STAGE).png
picture-top:
	@mkdir -p $(PICTURES)/nanay_srch
	python3 scripts/layout_picture.py $(BUILD)/nanay_srch/$(STAGE).def --lef $(PICTURE_LEFS) \
	  $(BUILD)/srch_slice/srch_slice.lef --block $(SLICE_LAST_DB:.odb=.def) --width 1600 \
	  --out $(PICTURES)/nanay_srch/$(STAGE).png

# TESTS
# CONTINUOUS INTEGRATION
# The README's test command. Each sign-off run gets its own folder, since a run empties it.
CI = $(BUILD)/ci
SIGNOFF = signoff run -j $(NUM_THREADS)
# The top's mutants and coverage draw from every module, the slice's included.
CI_FUNCTION = lock,design,bench

# The four groups share no file, so that `make -j4 test` runs them side by side. Mutants are
# left to the sign-off run, where they take about 25 minutes of the top's run.
test: model-test
	$(MAKE) test-function test-slice-function test-slice test-top

test-function:
	$(SIGNOFF) signoff/nanay_srch.toml --only $(CI_FUNCTION),coverage --out $(CI)/nanay_srch_function

# The slice's bench is the top's bench, seen through the slice instances, so CI runs it once.
test-slice-function:
	$(SIGNOFF) signoff/srch_slice.toml --only lock,design --out $(CI)/srch_slice_function
	tests/unit/run.sh $(CI)/unit

test-slice:
	$(MAKE) place-slice
	$(MAKE) equiv-slice
	python3 scripts/check_floorplan.py --build $(BUILD) srch_slice
	$(SIGNOFF) signoff/srch_slice.toml --early $(BUILD)/srch_slice/place.def --out $(CI)/srch_slice_early

test-top:
	$(MAKE) synth-top
	$(SIGNOFF) signoff/nanay_srch.toml --early $(BUILD)/nanay_srch/synth.v --out $(CI)/nanay_srch_early

# SIGN-OFF
# Every level from its sources to GDS, the sign-off run of each (the slice first, since the
# top's levels check reads its verdict), then the project's own checks, which write the power
# taps table again, and the hand-off once more with that table.
OWN = $(BUILD)/own

# The release bars apply. A release run compares its figures with runs/signoff.csv, which is
# written by whole runs of their own (make record), slice first: the top's power counts the
# slices' only after its levels check, which reads the slice's whole run.
SIGNOFF_FLAGS ?= --release

# The top's synthesized netlist is the mended RTL's, which its layout does not read, so the
# equivalence check's reference is built here.
signoff: handoff $(BUILD)/nanay_srch/synth.v
	$(SIGNOFF) signoff/srch_slice.toml $(SIGNOFF_FLAGS)
	$(SIGNOFF) signoff/nanay_srch.toml $(SIGNOFF_FLAGS)
	$(MAKE) own-checks
	$(MAKE) handoff

record: handoff $(BUILD)/nanay_srch/synth.v
	$(SIGNOFF) signoff/srch_slice.toml --record
	$(SIGNOFF) signoff/nanay_srch.toml --record

# The joint IR and current-density solve of both levels reads these power tables at 1.25 times,
# with this glitch allowance on top. A slice copy takes the slice's table unless IR_COPY_POWER
# names one of its own, as in u_slice0=FILE u_slice1=FILE. The allowance is the timed slice's
# power over its untimed power in runs/glitch-02.rst (1.315), rounded up.
IR_TOP_POWER ?= $(BUILD)/signoff/nanay_srch/power/instances.tsv
IR_SLICE_POWER ?= $(BUILD)/signoff/srch_slice/power/instances.tsv
IR_COPY_POWER ?=
IR_ALLOWANCE ?= 1.32

own-checks:
	mkdir -p $(OWN)
	python3 scripts/check_floorplan.py --build $(BUILD) srch_slice --def $(BUILD)/srch_slice/finish.def
	python3 scripts/check_floorplan.py --build $(START) nanay_srch --def $(BUILD)/nanay_srch/finish.def
	python3 scripts/check_taps.py --def $(BUILD)/nanay_srch/finish.def --lef $(BUILD)/srch_slice/srch_slice.lef \
	  --taps $(BUILD)/nanay_srch/taps.csv
	python3 scripts/ir_per_tap.py --top $(BUILD)/signoff/nanay_srch --slice $(BUILD)/signoff/srch_slice \
	  --top-def $(BUILD)/nanay_srch/finish.def --slice-def $(BUILD)/srch_slice/finish.def \
	  --taps $(BUILD)/nanay_srch/taps.csv
	mkdir -p $(OWN)/slice_my
	IR_LEVEL=srch_slice IR_DEF=$(BUILD)/srch_slice/finish.def IR_POWER=$(BUILD)/signoff/srch_slice/power/instances.tsv \
	  IR_MIRROR=1 IR_NETS=VSS IR_OUT=$(OWN)/slice_my \
	  openroad -threads 1 -no_init -no_splash -exit scripts/ir_em.tcl > $(OWN)/slice_my/ir_em.log
	mkdir -p $(OWN)/ir_joint/solve
	python3 scripts/flat_grid_def.py --top-def $(BUILD)/nanay_srch/finish.def --slice-def $(BUILD)/srch_slice/finish.def \
	  --top-power $(IR_TOP_POWER) --slice-power $(IR_SLICE_POWER) $(if $(IR_COPY_POWER),--copy-power $(IR_COPY_POWER)) \
	  --pin-lef $(OWN)/ir_joint/cells.lef \
	  --out-def $(OWN)/ir_joint/flat.def --out-power $(OWN)/ir_joint/power.tsv
	IR_LEVEL=flat IR_DEF=$(OWN)/ir_joint/flat.def IR_CELL_LEF=$(OWN)/ir_joint/cells.lef \
	  IR_POWER=$(OWN)/ir_joint/power.tsv IR_TAPS=$(BUILD)/nanay_srch/taps.csv IR_SCALE=1.25 \
	  IR_ALLOWANCE=$(IR_ALLOWANCE) IR_OUT=$(OWN)/ir_joint/solve \
	  openroad -threads 4 -no_init -no_splash -exit scripts/ir_em.tcl > $(OWN)/ir_joint/solve/ir_em.log
	python3 scripts/ir_joint.py --solve $(OWN)/ir_joint/solve --def $(OWN)/ir_joint/flat.def \
	  --power $(OWN)/ir_joint/power.tsv --taps $(BUILD)/nanay_srch/taps.csv --allowance $(IR_ALLOWANCE) \
	  --out $(OWN)/ir_joint
	python3 scripts/tap_table.py --top $(BUILD)/signoff/nanay_srch --slice $(BUILD)/signoff/srch_slice \
	  --slice-mirror $(OWN)/slice_my --top-def $(BUILD)/nanay_srch/finish.def \
	  --slice-def $(BUILD)/srch_slice/finish.def --taps $(BUILD)/nanay_srch/taps.csv --joint $(OWN)/ir_joint \
	  --out doc/power_taps.rst
	python3 scripts/check_views.py --lef $(BUILD)/nanay_srch/nanay_srch.lef \
	  --lib $(BUILD)/nanay_srch/nanay_srch_slow.lib $(BUILD)/nanay_srch/nanay_srch_typ.lib \
	  $(BUILD)/nanay_srch/nanay_srch_fast.lib --netlist $(BUILD)/nanay_srch/nanay_srch.v \
	  --taps $(BUILD)/nanay_srch/taps.csv --signoff $(BUILD)/signoff/nanay_srch --work $(OWN)/views
	python3 scripts/check_gds_cells.py $(BUILD)/srch_slice/srch_slice.gds --top srch_slice --kit \
	  $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
	python3 scripts/check_gds_cells.py $(BUILD)/nanay_srch/nanay_srch.gds --top nanay_srch \
	  --block $(BUILD)/srch_slice/srch_slice.gds --kit $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach size,512x64 256x32 64x64,$(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_$(size)_c2_bm_bist.gds)
	python3 scripts/check_handoff_sdc.py --sdc $(HANDOFF)/sdc --build $(BUILD) --work $(OWN)/handoff_sdc
	python3 scripts/pin_order.py --check $(BUILD)/nanay_srch/finish.def $(BUILD)/nanay_srch/taps.csv
	python3 scripts/check_spares.py $(BUILD)/srch_slice/finish.def --clock-table $(OWN)/srch_slice_spare_clocks.tsv \
	  > $(OWN)/srch_slice_spares.rpt; status=$$?; cat $(OWN)/srch_slice_spares.rpt; exit $$status
	python3 scripts/check_spares.py --lef $(BUILD)/srch_slice/srch_slice.lef $(BUILD)/nanay_srch/finish.def \
	  --clock-table $(OWN)/nanay_srch_spare_clocks.tsv > $(OWN)/nanay_srch_spares.rpt; status=$$?; \
	  cat $(OWN)/nanay_srch_spares.rpt; exit $$status
	FLAT_TOP_OUT=$(BUILD)/signoff/nanay_srch FLAT_SLICE_OUT=$(BUILD)/signoff/srch_slice FLAT_LOG_DIR=$(OWN) \
	  sta -no_init -exit scripts/flat_timing.tcl
	python3 scripts/check_clocks.py --level srch_slice --def $(BUILD)/srch_slice/finish.def \
	  --spef $(BUILD)/srch_slice/srch_slice_slow.spef --out $(OWN)/srch_slice_clocks.rpt
	python3 scripts/check_clocks.py --level nanay_srch --def $(BUILD)/nanay_srch/finish.def \
	  --spef $(BUILD)/nanay_srch/nanay_srch_slow.spef --out $(OWN)/nanay_srch_clocks.rpt
	SCAN_WORK=$(OWN)/scan_slice tests/scan/run.sh $(BUILD)/srch_slice/srch_slice.v srch_slice
	SCAN_WORK=$(OWN)/scan_top tests/scan/run.sh $(BUILD)/nanay_srch/nanay_srch.v nanay_srch \
	  $(BUILD)/srch_slice/srch_slice.v
	tests/reset_x/run.sh $(OWN)/reset_x

# The kit's antenna deck with diodes not counted, on each level's final GDS. It runs apart from
# own-checks, since the top alone takes about 50 minutes on one core.
strict-antenna:
	python3 scripts/strict_antenna.py --level srch_slice --gds $(BUILD)/srch_slice/srch_slice.gds \
	  --report $(OWN)/antenna/srch_slice.lyrdb --work $(OWN)/antenna --def $(BUILD)/srch_slice/finish.def \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
	python3 scripts/strict_antenna.py --level nanay_srch --gds $(BUILD)/nanay_srch/nanay_srch.gds \
	  --report $(OWN)/antenna/nanay_srch.lyrdb --work $(OWN)/antenna --def $(BUILD)/nanay_srch/finish.def \
	  --lef $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(BUILD)/srch_slice/srch_slice.lef

# Each own check on a copy of its good input with one fault put in; every check must fail.
own-checks-fail:
	OWN_FAIL_WORK=$(OWN)_fail BUILD_DIR=$(BUILD) IR_ALLOWANCE=$(IR_ALLOWANCE) tests/own_checks/run.sh

model-test:
	python3 model/test_model.py

unit:
	@test -x tests/unit/run.sh || { echo "make unit: tests/unit/run.sh is missing or not executable" >&2; exit 1; }
	tests/unit/run.sh

# GLITCH SHARE
# Slice 1 timed at the typical corner, against the same window without delays. The whole
# sustained span takes about an hour, and GLITCH_CYCLES=N cuts the window to N cycles.
GLITCH_WORK ?= $(BUILD)/glitch
.PHONY: glitch
glitch:
	GLITCH_SIM=$(GLITCH_SIM) BUILD_DIR=$(BUILD) scripts/glitch_share.sh $(GLITCH_WORK)
