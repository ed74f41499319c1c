THREADS ?= 8
BUILD ?= build/flow

include flow/config.mk
include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
STAMPS = $(BUILD)/stamps
LOGS = $(BUILD)/logs

export TOP RTL_FILES RTL_INCLUDES SDC_FILE SIGNOFF_SDC_DIR THREADS BUILD SYNTH_DIR
export SYNTH_LIBS SLOW_LIB_FILES FAST_LIB_FILES MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export DONT_USE_CELLS LAYOUT_DONT_USE TAP_CELL PLATFORM_DIR

.PHONY: all ci synth floorplan place picture checks check-floorplan check-slvt check-congestion test-checks cts route final gds views signoff clean FORCE
.DELETE_ON_ERROR:

all: place

synth: $(SYNTH_DIR)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/placed.odb

# CONTENT STAMPS
# A stage runs again only when the digest of its inputs and settings changes, not when a
# file is merely touched. The stamp is rewritten only when its digest differs.
LAYOUT_SETTINGS = $(THREADS) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(MACRO_LIBS) $(CELL_LEFS) $(MACRO_LEFS) $(LAYOUT_DONT_USE)

INPUTS_synth = $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILE) flow/config.mk tools/synth.tcl tools/tools.mk
SETTINGS_synth = $(TOP) $(THREADS) $(SYNTH_LIBS) $(MACRO_LIBS) $(DONT_USE_CELLS)
INPUTS_floorplan = $(SYNTH_DIR)/synth.v $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/power_grid.tcl
INPUTS_scan_swap = $(BUILD)/floorplan.odb flow/setup.tcl flow/scan_swap.tcl
INPUTS_global_place = $(BUILD)/scan_swap.odb $(SDC_FILE) flow/setup.tcl flow/global_place.tcl
INPUTS_scan_stitch = $(BUILD)/global_place.odb flow/setup.tcl flow/scan_stitch.tcl
INPUTS_detail_place = $(BUILD)/scan_stitch.odb $(SDC_FILE) flow/setup.tcl flow/detail_place.tcl
INPUTS_placed = $(BUILD)/detail_place.odb $(SDC_FILE) flow/setup.tcl flow/repair_timing.tcl $(REPAIR_TIMING_HOOK)
SETTINGS_floorplan = $(LAYOUT_SETTINGS)
SETTINGS_scan_swap = $(LAYOUT_SETTINGS)
SETTINGS_global_place = $(LAYOUT_SETTINGS)
SETTINGS_scan_stitch = $(LAYOUT_SETTINGS)
SETTINGS_detail_place = $(LAYOUT_SETTINGS)
SETTINGS_placed = $(LAYOUT_SETTINGS)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.files
	@{ cat $@.files; echo '$(SETTINGS_$*)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/synth.v
$(STAMPS)/scan_swap.sha: $(BUILD)/floorplan.odb
$(STAMPS)/global_place.sha: $(BUILD)/scan_swap.odb
$(STAMPS)/scan_stitch.sha: $(BUILD)/global_place.odb
$(STAMPS)/detail_place.sha: $(BUILD)/scan_stitch.odb
$(STAMPS)/placed.sha: $(BUILD)/detail_place.odb

# SYNTHESIS
$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sha
	@test -n "$(TOP)" || { echo "$(DESIGN_JSON) names no top or files" >&2; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -30 $(LOGS)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area) " $(SYNTH_DIR)/results.txt

# LAYOUT
# Each stage reads the database of the one before and writes its own database and DEF.
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha
$(BUILD)/scan_swap.odb: $(STAMPS)/scan_swap.sha
$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha
$(BUILD)/scan_stitch.odb: $(STAMPS)/scan_stitch.sha
$(BUILD)/detail_place.odb: $(STAMPS)/detail_place.sha
$(BUILD)/placed.odb: $(STAMPS)/placed.sha

$(BUILD)/floorplan.odb $(BUILD)/scan_swap.odb $(BUILD)/global_place.odb $(BUILD)/scan_stitch.odb $(BUILD)/detail_place.odb:
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) -log $(LOGS)/$(basename $(@F)).log flow/$(basename $(@F)).tcl > /dev/null || { tail -30 $(LOGS)/$(basename $(@F)).log; exit 1; }

$(BUILD)/placed.odb:
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) -log $(LOGS)/repair_timing.log flow/repair_timing.tcl > /dev/null || { tail -30 $(LOGS)/repair_timing.log; exit 1; }

# CHECKS
# A trial global route of the placed design gives the congestion map of the rotator's region.
INPUTS_congestion = $(BUILD)/placed.odb flow/setup.tcl flow/congestion.tcl
SETTINGS_congestion = $(LAYOUT_SETTINGS)
$(STAMPS)/congestion.sha: $(BUILD)/placed.odb
$(BUILD)/reports/congestion.rpt: $(STAMPS)/congestion.sha
	$(LAYOUT) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null || { tail -30 $(LOGS)/congestion.log; exit 1; }

checks: check-floorplan check-slvt check-congestion

check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py $(BUILD)/placed.def $(BUILD)/reports/settings.json --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

check-slvt: $(BUILD)/placed.odb
	python3 scripts/check_slvt.py $(BUILD)/placed.def

check-congestion: $(BUILD)/reports/congestion.rpt
	python3 scripts/check_congestion.py $(BUILD)/reports/congestion.rpt $(BUILD)/placed.def

# PICTURES
# OpenROAD draws the placed DEF, which it can read where the router's database is not.
picture: $(BUILD)/placed.png

$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$(BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }
	convert $(BUILD)/placed_full.png -resize 640x640 -colors 32 $@

test-checks:
	python3 -m pytest -q tests/test_layout_checks.py

# CONTINUOUS INTEGRATION
# The flow runs as far as it is written, which is placement for now. Each sign-off run
# gets its own folder, since a run empties the folder it writes.
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT = $(BUILD)/signoff

ci:
	python3 -m pytest -q tests
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function
	$(MAKE) place
	$(MAKE) checks
	python3 scripts/check_slack.py $(BUILD)/reports/placed.timing.json signoff/pending
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/early
	$(MAKE) equivalence
	@echo "ci: 7 passed, 0 failed"

# LATER STAGES
cts route final gds views signoff:
	@echo "make $@: this stage of the flow is not written yet" >&2; exit 1

clean:
	rm -rf $(BUILD)
