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

.PHONY: ir regrid all ci synth floorplan place picture checks check-floorplan check-slvt check-congestion check-clock check-global-route test-checks equivalence cts global-route route eco final gds views signoff clean FORCE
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
INPUTS_floorplan = $(SYNTH_DIR)/synth.v $(SDC_FILE) flow/setup.tcl flow/floorplan.tcl flow/power_grid.tcl flow/pins.tsv
INPUTS_scan_swap = $(BUILD)/floorplan.odb flow/setup.tcl flow/scan_swap.tcl
INPUTS_global_place = $(BUILD)/scan_swap.odb $(SDC_FILE) flow/setup.tcl flow/global_place.tcl
INPUTS_scan_stitch = $(BUILD)/global_place.odb flow/setup.tcl flow/scan_stitch.tcl
INPUTS_detail_place = $(BUILD)/scan_stitch.odb $(SDC_FILE) flow/setup.tcl flow/detail_place.tcl
INPUTS_placed = $(BUILD)/detail_place.odb $(SDC_FILE) flow/setup.tcl flow/repair_timing.tcl $(REPAIR_TIMING_HOOK)
INPUTS_cts = $(BUILD)/placed.odb $(SDC_FILE) flow/setup.tcl flow/cts.tcl flow/scan_order.tcl $(CLOCK_TREE_HOOK) $(REPAIR_TIMING_HOOK)
INPUTS_global_route = $(BUILD)/cts.odb $(SDC_FILE) flow/setup.tcl flow/global_route.tcl flow/congestion_map.tcl $(REPAIR_TIMING_HOOK)
INPUTS_route = $(BUILD)/global_route.odb $(SDC_FILE) flow/setup.tcl flow/route.tcl
INPUTS_eco = $(BUILD)/route.odb $(SDC_FILE) flow/setup.tcl flow/eco.tcl
INPUTS_final = $(BUILD)/eco.odb $(SDC_FILE) flow/setup.tcl flow/final.tcl
SETTINGS_floorplan = $(LAYOUT_SETTINGS)
SETTINGS_scan_swap = $(LAYOUT_SETTINGS)
SETTINGS_global_place = $(LAYOUT_SETTINGS)
SETTINGS_scan_stitch = $(LAYOUT_SETTINGS)
SETTINGS_detail_place = $(LAYOUT_SETTINGS)
SETTINGS_placed = $(LAYOUT_SETTINGS)
SETTINGS_cts = $(LAYOUT_SETTINGS)
SETTINGS_global_route = $(LAYOUT_SETTINGS)
SETTINGS_route = $(LAYOUT_SETTINGS)
SETTINGS_eco = $(LAYOUT_SETTINGS)
SETTINGS_final = $(LAYOUT_SETTINGS)

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.files
	@{ cat $@.files; echo '$(strip $(SETTINGS_$*))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$* inputs changed"; fi

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/synth.v
$(STAMPS)/scan_swap.sha: $(BUILD)/floorplan.odb
$(STAMPS)/global_place.sha: $(BUILD)/scan_swap.odb
$(STAMPS)/scan_stitch.sha: $(BUILD)/global_place.odb
$(STAMPS)/detail_place.sha: $(BUILD)/scan_stitch.odb
$(STAMPS)/placed.sha: $(BUILD)/detail_place.odb
$(STAMPS)/cts.sha: $(BUILD)/placed.odb
$(STAMPS)/global_route.sha: $(BUILD)/cts.odb
$(STAMPS)/route.sha: $(BUILD)/global_route.odb
$(STAMPS)/eco.sha: $(BUILD)/route.odb
$(STAMPS)/final.sha: $(BUILD)/eco.odb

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
$(BUILD)/cts.odb: $(STAMPS)/cts.sha
$(BUILD)/global_route.odb: $(STAMPS)/global_route.sha
$(BUILD)/route.odb: $(STAMPS)/route.sha
$(BUILD)/eco.odb: $(STAMPS)/eco.sha
$(BUILD)/final.odb: $(STAMPS)/final.sha

$(BUILD)/floorplan.odb $(BUILD)/scan_swap.odb $(BUILD)/global_place.odb $(BUILD)/scan_stitch.odb $(BUILD)/detail_place.odb \
$(BUILD)/cts.odb $(BUILD)/global_route.odb $(BUILD)/route.odb $(BUILD)/eco.odb $(BUILD)/final.odb:
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) -log $(LOGS)/$(basename $(@F)).log flow/$(basename $(@F)).tcl > /dev/null || { tail -30 $(LOGS)/$(basename $(@F)).log; exit 1; }

$(BUILD)/placed.odb:
	@mkdir -p $(LOGS) $(BUILD)/reports
	$(LAYOUT) -log $(LOGS)/repair_timing.log flow/repair_timing.tcl > /dev/null || { tail -30 $(LOGS)/repair_timing.log; exit 1; }

# CHECKS
# A trial global route of the placed design gives the congestion map of the rotator's region.
INPUTS_congestion = $(BUILD)/placed.odb flow/setup.tcl flow/congestion.tcl flow/congestion_map.tcl
SETTINGS_congestion = $(LAYOUT_SETTINGS)
$(STAMPS)/congestion.sha: $(BUILD)/placed.odb
$(BUILD)/reports/congestion.rpt: $(STAMPS)/congestion.sha
	$(LAYOUT) -log $(LOGS)/congestion.log flow/congestion.tcl > /dev/null || { tail -30 $(LOGS)/congestion.log; exit 1; }

checks: check-floorplan check-slvt check-congestion

check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py $(BUILD)/placed.def $(BUILD)/reports/settings.json --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --pins flow/pins.tsv

check-slvt: $(BUILD)/placed.odb
	python3 scripts/check_slvt.py $(BUILD)/placed.def

check-congestion: $(BUILD)/reports/congestion.rpt
	python3 scripts/check_congestion.py $(BUILD)/reports/congestion.rpt $(BUILD)/placed.def

# NETLISTS
# A stage's netlist leaves out taps, fill and other cells without logic.
$(BUILD)/placed.v $(BUILD)/final.v: $(BUILD)/%.v: $(BUILD)/%.odb flow/netlist.tcl
	STAGE=$* $(LAYOUT) -log $(LOGS)/$*.netlist.log flow/netlist.tcl > /dev/null || { tail -30 $(LOGS)/$*.netlist.log; exit 1; }

# EQUIVALENCE
# The commands stand in the tools include. Only an exit code of 0 passes.
equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/synth.v
	$(CHECK_EQUIVALENCE)

# PICTURES
# OpenROAD draws the placed DEF, which it can read where the router's database is not.
picture: $(BUILD)/placed.png $(BUILD)/final.png

$(BUILD)/placed.png $(BUILD)/final.png: $(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$(BUILD)/$*_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/$*.picture.log 2>&1 || { tail -20 $(LOGS)/$*.picture.log; exit 1; }
	convert $(BUILD)/$*_full.png -resize 640x640 -colors 32 $@

test-checks:
	python3 -m pytest -q tests/test_layout_checks.py tests/test_clock_tree.py

# CONTINUOUS INTEGRATION
# The flow runs at full size through detailed routing, fill and the GDS. Each sign-off run
# gets its own folder, since a run empties the folder it writes.
SIGNOFF_CONFIG = signoff/$(TOP).toml
SIGNOFF_OUT = $(BUILD)/signoff

# Each step is a target of its own. The steps run in two lanes side by side: the layout lane,
# whose steps follow the flow from placement to the hand-off views, and the function lane,
# whose steps need no layout. Each lane stops at its first failing step; the run counts the
# steps that passed, failed and did not run, and gives each step's time.
CI_LAYOUT_STEPS = place checks ci-early ci-layout check-global-route ci-clock ci-routing ci-slack \
    equivalence ci-scan views
CI_FUNCTION_STEPS = ci-tests unit-sim line-rate-sim ci-function bench-sim reset-x-sim
CI_STEPS = $(CI_LAYOUT_STEPS) $(CI_FUNCTION_STEPS)
CI_DIR = $(BUILD)/ci

define ci_lane
passed=0; failed=0; for step in $(2); do \
    echo "ci: $$step"; started=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); verdict=passed; \
    else failed=$$((failed + 1)); verdict=failed; fi; \
    echo "ci: $$step $$verdict in $$(( $$(date +%s) - started )) s"; \
    test $$verdict = passed || break; \
done; echo "$$passed $$failed" > $(CI_DIR)/$(1).count
endef

ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR); begin=$$(date +%s); \
	( $(call ci_lane,function,$(CI_FUNCTION_STEPS)) ) > $(CI_DIR)/function.log 2>&1 & lane=$$!; \
	$(call ci_lane,layout,$(CI_LAYOUT_STEPS)); \
	wait $$lane; \
	echo "ci: the function lane's log follows"; cat $(CI_DIR)/function.log; \
	passed=0; failed=0; for count in $(CI_DIR)/layout.count $(CI_DIR)/function.count; do \
	    test -f $$count || { echo "ci: no count in $$count"; exit 1; }; \
	    read p f < $$count; passed=$$((passed + p)); failed=$$((failed + f)); \
	done; \
	echo "ci: $$passed passed, $$failed failed, $$(( $(words $(CI_STEPS)) - passed - failed )) not run, in $$(( $$(date +%s) - begin )) s"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS))

.PHONY: ci-tests unit-sim ci-function ci-early ci-layout ci-clock ci-routing ci-slack ci-scan
ci-tests:
	python3 -m pytest -q tests

# The unit testbenches of the front end, assembler, formatter, registers and decode core.
unit-sim:
	BUILD=build/periphery sh tests/periphery/run.sh
	BUILD=build/core JOBS=4 sh tests/core/run.sh

# Line-rate draws of the top-level testbench on generated cases: each fails on a drop.
.PHONY: line-rate-sim
line-rate-sim:
	BUILD=build/line_rate JOBS=4 sh tests/line_rate/run.sh

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/function

ci-early: $(BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/placed.def --out $(SIGNOFF_OUT)/early

ci-layout: final gds

ci-clock:
	$(MAKE) check-clock CLOCK_STAGE=final

ci-routing: $(BUILD)/final.odb
	python3 scripts/check_routing.py $(BUILD)/final.def $(BUILD)/reports/route.drc.rpt $(BUILD)/reports/final.drc.rpt

ci-slack: $(BUILD)/final.odb
	python3 scripts/check_slack.py $(BUILD)/reports/final.timing.json signoff/pending

ci-scan: $(BUILD)/final.v
	$(MAKE) scan-sim SCAN_NETLIST=$(BUILD)/final.v

# CLOCK TREE AND ROUTING
# Global routing is a stage of its own, so that overflow and timing can be judged there
# before the detailed route starts. The ECO stage applies the fixes listed in its script to
# the routed design, and the final stage fills the rows.
cts: $(BUILD)/cts.odb
global-route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.v
gds: $(BUILD)/final.gds

# The GDS takes the cells' layouts from the platform's libraries. The SRAMs have none and keep
# their LEF view.
$(BUILD)/final.gds: $(BUILD)/final.odb scripts/def_to_gds.py
	python3 scripts/def_to_gds.py $(BUILD)/final.def $@ --technology $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --cells $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' \
	    > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -1 $(LOGS)/gds.log

# Clock sinks of a stage: arrivals, slews and the registers of each port.
CLOCK_STAGE ?= cts
$(BUILD)/reports/%.clock.tsv: $(BUILD)/%.odb flow/clock_report.tcl
	STAGE=$* $(LAYOUT) -log $(LOGS)/$*.clock.log flow/clock_report.tcl > /dev/null || { tail -30 $(LOGS)/$*.clock.log; exit 1; }

check-clock: $(BUILD)/reports/$(CLOCK_STAGE).clock.tsv
	python3 scripts/check_clock_tree.py --pending signoff/pending $<

check-global-route: $(BUILD)/global_route.odb
	python3 scripts/check_congestion.py $(BUILD)/reports/global_route.congestion.rpt $(BUILD)/global_route.def

# HAND-OFF VIEWS
# The abstract, and a timing view and a SPEF for each corner, each corner in a session of its own.
VIEW_CORNERS = slow typical fast
VIEW_LIBS_slow = $(SLOW_LIB_FILES)
VIEW_LIBS_typical = $(TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(FAST_LIB_FILES)

VIEW_FILES = $(TOP).gds $(TOP).v $(TOP).func.sdc $(TOP).shift.sdc

views: $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).lib) $(addprefix $(BUILD)/views/,$(VIEW_FILES))

$(BUILD)/views/$(TOP).gds: $(BUILD)/final.gds
$(BUILD)/views/$(TOP).v: $(BUILD)/final.v
$(BUILD)/views/$(TOP).gds $(BUILD)/views/$(TOP).v:
	@mkdir -p $(@D)
	cp $< $@

# The delivered SDC of each mode is read by the top without the sign-off installation. Its port
# budgets count from the registers that the constraints choose on this layout, named as pins.
HANDOFF_SPEF = $(BUILD)/views/$(TOP)_CORNER.spef
$(BUILD)/views/$(TOP).%.sdc: constraints/$(TOP).%.sdc $(BUILD)/final.v flow/handoff_sdc.tcl \
    $(foreach corner,$(VIEW_CORNERS),$(BUILD)/views/$(TOP)_$(corner).spef)
	@mkdir -p $(@D) $(LOGS)
	HANDOFF_SDC_IN=$< HANDOFF_SDC_OUT=$@ HANDOFF_NETLIST=$(BUILD)/final.v HANDOFF_SPEF=$(HANDOFF_SPEF) \
	    HANDOFF_LIBS_slow="$(VIEW_LIBS_slow)" HANDOFF_LIBS_typical="$(VIEW_LIBS_typical)" HANDOFF_LIBS_fast="$(VIEW_LIBS_fast)" \
	    sta -no_splash -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(LOGS)/handoff_$*.sdc.log 2>&1 \
	    || { tail -20 $(LOGS)/handoff_$*.sdc.log; exit 1; }
	@grep "^handoff_sdc:" $(LOGS)/handoff_$*.sdc.log

$(BUILD)/views/$(TOP)_%.lib $(BUILD)/views/$(TOP)_%.spef: $(BUILD)/final.odb $(SDC_FILE) flow/views.tcl
	VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" $(LAYOUT) -log $(LOGS)/views_$*.log flow/views.tcl > /dev/null \
	    || { tail -30 $(LOGS)/views_$*.log; exit 1; }

# STATIC IR DROP
# The flow's own drop analysis of a layout, at the sign-off feed points and on the workload
# power of a sign-off power report, one session a net. A trial grid is laid on an existing layout by the
# regrid target, so that it can be judged before the layout is rebuilt.
IR_DEF ?= $(BUILD)/final.def
IR_POWER ?= $(SIGNOFF_OUT)/full/power/instances.tsv
IR_OUT ?= $(BUILD)/ir
IR_FEEDS ?= signoff/$(TOP).feeds.toml
IR_IDEAL ?=

ir:
	@test -f $(IR_POWER) || { echo "ir: no power report at $(IR_POWER)" >&2; exit 1; }
	@mkdir -p $(IR_OUT)
	@pids=""; for net in VDD VSS; do \
	    IR_NETS=$$net IR_DEF=$(IR_DEF) IR_POWER=$(IR_POWER) IR_OUT=$(IR_OUT) IR_FEEDS=$(IR_FEEDS) IR_IDEAL="$(IR_IDEAL)" \
	    IR_LIMITS=signoff/$(TOP).limits.toml openroad -no_init -no_splash -threads 1 -exit flow/ir.tcl \
	        > $(IR_OUT)/$$net.log 2>&1 & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^ir:" $(IR_OUT)/VDD.log $(IR_OUT)/VSS.log; \
	test $$failed -eq 0 || { tail -n 20 $(IR_OUT)/VDD.log $(IR_OUT)/VSS.log; exit 1; }
	python3 scripts/ir_summary.py $(IR_OUT) $(IR_DEF)

REGRID_IN ?= $(BUILD)/final.def
REGRID_OUT ?= $(BUILD)/regrid.def
REGRID_GRID ?= flow/power_grid.tcl

regrid:
	@mkdir -p $(dir $(REGRID_OUT))
	REGRID_IN=$(REGRID_IN) REGRID_OUT=$(REGRID_OUT) REGRID_GRID=$(REGRID_GRID) $(LAYOUT) -log $(REGRID_OUT).log flow/regrid.tcl > /dev/null \
	    || { tail -30 $(REGRID_OUT).log; exit 1; }
	@grep -c "PDN-0195" $(REGRID_OUT).log || true

# VIEW CHECKS
# The timing models at SS and FF are held to flat timing of the routed netlist with the SPEF
# that each model was written from and the delivered functional SDC, the abstract to the final
# DEF, and each delivered SDC must be read alone. Every path can be given
# on the command line, so the checks also run on a layout built elsewhere. The flat timing
# runs every time, since it checks the layout as it stands.
.PHONY: view-checks pin-table
view-checks: views

VIEW_CHECK_DIR ?= $(BUILD)/view_checks
VIEW_CHECK_CORNERS = slow fast
VIEW_CORNER_NAME_slow = SS
VIEW_CORNER_NAME_fast = FF
VIEW_CHECK_THREADS = 4
VIEW_TOLERANCE_PS = 2.0
VIEW_PESSIMISM_PS = 13.6
VIEW_DIR ?= $(BUILD)/views
VIEW_NETLIST ?= $(BUILD)/final.v
VIEW_DEF ?= $(BUILD)/final.def
VIEW_SPEF ?= $(VIEW_DIR)/$(TOP)_CORNER.spef

define check_timing_model
{ rm -f $(VIEW_CHECK_DIR)/$(1).ports.tsv; PORT_TIMING_LIBS="$(VIEW_LIBS_$(1))" PORT_TIMING_NETLIST=$(VIEW_NETLIST) PORT_TIMING_SPEF=$(subst CORNER,$(1),$(VIEW_SPEF)) \
    SDC_FILE=$(VIEW_DIR)/$(TOP).func.sdc PORT_TIMING_OUT=$(VIEW_CHECK_DIR)/$(1).ports.tsv sta -no_splash -threads $(VIEW_CHECK_THREADS) -exit flow/port_timing.tcl \
    > $(VIEW_CHECK_DIR)/$(1).ports.log 2>&1; \
    python3 scripts/compare_timing_model.py $(VIEW_DIR)/$(TOP)_$(1).lib $(VIEW_CHECK_DIR)/$(1).ports.tsv \
    --cell $(TOP) --corner $(VIEW_CORNER_NAME_$(1)) --tolerance $(VIEW_TOLERANCE_PS) --pessimism $(VIEW_PESSIMISM_PS) || status=1; };
endef

# The delivered SDC of each mode is read alone, in a session where no file can be sourced.
VIEW_SDC_MODES = func shift
define check_handoff_sdc
{ HANDOFF_SDC=$(VIEW_DIR)/$(TOP).$(1).sdc HANDOFF_LIBS="$(VIEW_LIBS_slow)" HANDOFF_NETLIST=$(VIEW_NETLIST) \
    sta -no_splash -threads $(VIEW_CHECK_THREADS) -exit flow/handoff_sdc_check.tcl > $(VIEW_CHECK_DIR)/$(1).sdc.log 2>&1 || status=1; \
    grep -E "^(FAIL|handoff sdc:)" $(VIEW_CHECK_DIR)/$(1).sdc.log || { echo "FAIL $(1).sdc: the read ended early"; tail -5 $(VIEW_CHECK_DIR)/$(1).sdc.log; status=1; }; };
endef

view-checks:
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	$(foreach mode,$(VIEW_SDC_MODES),$(call check_handoff_sdc,$(mode))) \
	$(foreach corner,$(VIEW_CHECK_CORNERS),$(call check_timing_model,$(corner))) \
	python3 scripts/check_abstract.py $(VIEW_DIR)/$(TOP).lef $(VIEW_DEF) --technology $(TECH_LEF) \
	    --supply-layer $(VIEW_SUPPLY_LAYER) || status=1; \
	exit $$status

VIEW_SUPPLY_LAYER = M9

# The pin table in the integration notes is written from the final DEF, which must match the pin list.
pin-table:
	python3 scripts/pin_table.py $(VIEW_DEF) --source build/flow/final.def --pins flow/pins.tsv --update doc/integration.rst

# SIGN-OFF
# Every check of the sign-off command on the final layout, in a folder of its own, then the
# project's own checks of the hand-off views. SIGNOFF_FLAGS passes --record (a run that renews
# runs/signoff.csv) or --release (the release bars).
SIGNOFF_FLAGS ?=
signoff: $(BUILD)/final.odb $(BUILD)/final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full || status=1; \
	$(MAKE) --no-print-directory view-checks || status=1; \
	exit $$status

# SCAN AND RESET CHECKS
# The shift simulation runs the flow's last netlist on cell models written from the slow
# Liberty files. The reset check runs the RTL. The commands stand in the tools include.
.PHONY: scan-sim reset-x-sim
SCAN_NETLIST ?= $(BUILD)/placed.v
SCAN_DIR = $(BUILD)/scan
RESET_X_DIR = $(BUILD)/reset_x
MACRO_MODELS = $(foreach macro,$(MACROS),models/$(macro).sv)

scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	python3 scripts/liberty_cells.py $(SLOW_LIB_FILES) -o $(SCAN_DIR)/cells.sv
	python3 scripts/scan_chains.py $(BUILD)/reports/scan_chains.txt -o $(SCAN_DIR)/chains.hex
	$(SIMULATE_SCAN)

reset-x-sim:
	@mkdir -p $(RESET_X_DIR)
	$(SIMULATE_RESET_X)

# TESTBENCH IN THE SIMULATOR
# Every run of the testbench, as the design description lists them, in four states.
.PHONY: bench-sim
BENCH_DIR = $(BUILD)/bench
BENCH_TOP := $(call design_field,["bench"]["top"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_RUNS := $(patsubst +test=%,%,$(call design_field,["bench"]["plusargs"]))

bench-sim:
	@mkdir -p $(BENCH_DIR)
	$(SIMULATE_BENCH)

clean:
	rm -rf $(BUILD)
