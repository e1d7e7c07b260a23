# Release 1.1's databases, the start of the metal-only ECO, and release 1.0's inside them.
START_COMMIT = 237c0cb
START = $(BUILD)/start/build
BASE = $(START)/base/build

FLOW_METAL = flow/common/metal_eco.tcl

input_finish_srch_slice = $(addprefix $(START)/srch_slice/,finish.odb srch_slice_slow.spef srch_slice_fast.spef) \
  flow/srch_slice/grid_eco.tcl $(FLOW_METAL)
input_finish_nanay_srch = $(addprefix $(START)/nanay_srch/,finish.odb nanay_srch_slow.spef nanay_srch_fast.spef taps.csv) \
  flow/nanay_srch/grid_eco.tcl $(FLOW_METAL)

# METAL-ONLY ECO
# Release 1.2 changes release 1.1's finished databases in metal alone, in each level's finish
# stage. Release 1.1's own make rebuilds them from its commit under start/, release 1.0's
# databases included. The tree keeps a link build -> ../build, so that its content stamps
# name build/... as the release's did. Its make runs when a database is missing, or on make
# start, and must then find everything up to date.
START_FILES = $(input_finish_srch_slice) $(input_finish_nanay_srch)

$(BUILD)/start/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(START_COMMIT) | tar -x -C $(@D)
	mkdir -p $(START)
	ln -s ../build $(@D)/build

start: $(BUILD)/start/src/Makefile
	$(MAKE) -C $(BUILD)/start/src NUM_THREADS=7 BUILD=build finish-top finish-slice

$(filter $(START)/%,$(START_FILES)) &: | $(BUILD)/start/src/Makefile
	$(MAKE) -C $(BUILD)/start/src NUM_THREADS=7 BUILD=build finish-top finish-slice

# The [frozen] section of each level: the start cells that its metal ECO removed or renamed,
# from the stage's own list, which must name exactly the start cells that the final layout
# lacks, moved or changed. The files are committed, so that a release run judges the layout that they were
# written from.
frozen-lists: $(BUILD)/srch_slice/finish.odb $(BUILD)/nanay_srch/finish.odb
	python3 scripts/frozen_except.py --level srch_slice --start $(START)/srch_slice/finish.def \
	  --start-path build/start/build/srch_slice/finish.def --final $(BUILD)/srch_slice/finish.def \
	  --removed $(BUILD)/srch_slice/eco_removed.txt --out signoff/srch_slice.frozen.toml
	python3 scripts/frozen_except.py --level nanay_srch --start $(START)/nanay_srch/finish.def \
	  --start-path build/start/build/nanay_srch/finish.def --final $(BUILD)/nanay_srch/finish.def \
	  --removed $(BUILD)/nanay_srch/eco_removed.txt --out signoff/nanay_srch.frozen.toml
