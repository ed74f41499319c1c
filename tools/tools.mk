# SYNTHESIS
SYNTHESIZE = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
# Threads are pinned so that a rerun of a stage gives the same database. Settings that only
# the router knows come in through hooks, which the layout scripts source where they are given.
LAYOUT = laypnr -no_init -no_splash -threads $(THREADS) -exit
export REPAIR_TIMING_HOOK = tools/hooks/repair_timing.tcl
