# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
# Threads are pinned so that a rerun of a stage gives the same database. Settings that only
# the router knows come in through hooks, which the layout scripts source where they are given.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
export REPAIR_TIMING_HOOK = tools/hooks/repair_timing.tcl
export CLOCK_TREE_HOOK = tools/hooks/clock_tree.tcl

# EQUIVALENCE
# The netlist of the placed design, scan flops and chains included, is proved equal to the RTL in
# functional mode. The chains' outputs are left out of both sides, since the RTL ties them low.
# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the resolved build folder with every input one folder below.
EQUIVALENCE_NETLIST = $(BUILD)/final.v
EQUIVALENCE_LIBS = $(SLOW_LIB_FILES) $(MACRO_LIBS)
EQUIVALENCE_DIR = $(realpath $(BUILD))/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs
empty =
space = $(empty) $(empty)
comma = ,
quoted_list = $(subst $(space),$(comma),$(strip $(foreach item,$(1),'$(item)')))

define CHECK_EQUIVALENCE
@test -d "$(realpath $(BUILD))"
rm -rf $(EQUIVALENCE_DIR)
mkdir -p $(EQUIVALENCE_INPUTS)
gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
    --findings $(EQUIVALENCE_INPUTS)/reference.findings -o $(EQUIVALENCE_INPUTS)/reference.v $(RTL_FILES) \
    > $(LOGS)/reference.log 2>&1 || { tail -20 $(LOGS)/reference.log; exit 1; }
python3 tools/drop_ports.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_INPUTS)/netlist.v --top $(TOP) --port scan_out
cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_INPUTS)/stages
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(call quoted_list,$(EQUIVALENCE_LIBS))|" -e "s|@THREADS@|$(THREADS)|" \
    tools/equivalence.yaml > $(EQUIVALENCE_DIR)/job.yaml
@cd $(EQUIVALENCE_DIR) && start=$$(date +%s) && { eqcheck --config job.yaml > verdict.txt 2>&1; status=$$?; } ; \
    grep -h "Verdict" verdict.txt | cut -c1-400; \
    echo "equivalence: $(notdir $(EQUIVALENCE_NETLIST)) against the RTL, exit $$status after $$(( $$(date +%s) - start )) s"; \
    exit $$status
endef

# SIMULATION
# The simulator runs in four states, so an undriven or unset bit shows as Z or X. It exits with 1
# on $error, and a run passes only with exit 0 and a closing line that counts no failure.
SIMULATE = poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps

define SIMULATE_SCAN
@start=$$(date +%s); \
    $(SIMULATE) --top scan_shift_tb $(SCAN_DIR)/cells.sv $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv \
        +lengths=$(SCAN_DIR)/chains.hex > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
    grep -E "^chain [0-9]+|passed" $(SCAN_DIR)/shift.log; \
    echo "scan-sim: $(SCAN_NETLIST), exit $$status after $$(( $$(date +%s) - start )) s"; \
    test $$status -eq 0 && grep -qx "16 passed, 0 failed" $(SCAN_DIR)/shift.log
endef

define SIMULATE_RESET_X
@start=$$(date +%s); \
    $(SIMULATE) --top reset_x_tb $(RTL_FILES) $(MACRO_MODELS) tests/core/kit_cells.sv tests/reset_x/reset_x_tb.sv \
        > $(RESET_X_DIR)/reset_x.log 2>&1; status=$$?; \
    grep -E ": (pass|FAIL)$$|is [xz]$$|passed" $(RESET_X_DIR)/reset_x.log; \
    echo "reset-x-sim: exit $$status after $$(( $$(date +%s) - start )) s"; \
    test $$status -eq 0 && grep -qx "11 passed, 0 failed" $(RESET_X_DIR)/reset_x.log
endef

define SIMULATE_BENCH
@failed=0; \
    for run in $(BENCH_RUNS); do \
        $(SIMULATE) --top $(BENCH_TOP) $(RTL_FILES) $(MACRO_MODELS) tests/core/kit_cells.sv $(BENCH_FILES) \
            +test=$$run +period_ns=0.678 > $(BENCH_DIR)/$$run.log 2>&1; status=$$?; \
        if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_DIR)/$$run.log && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$run.log; then \
            echo "$$run: pass"; \
        else \
            echo "$$run: FAIL, exit $$status"; failed=$$((failed + 1)); \
        fi; \
    done; \
    echo "bench-sim: $$failed failed"; \
    test $$failed -eq 0
endef
