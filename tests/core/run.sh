#!/bin/sh
# Core testbench: every test with all flops starting at zero, then every test again from
# SEEDS draws of random initial values of every flop and memory.
set -e
BUILD=${BUILD:-build/core}
SEEDS=${SEEDS:-8}
mkdir -p "$BUILD"
python3 tests/core/make_vectors.py "$BUILD/vectors.hex"
sources="rtl/pilotfish_pkg.sv rtl/edge_rom.sv rtl/group_rom.sv
    models/fakeram7_64x256.sv models/fakeram7_256x256.sv tests/core/kit_cells.sv
    rtl/sram_256x256.sv rtl/sram_64x256.sv rtl/clock_gate.sv rtl/rotator.sv rtl/node_lane.sv
    rtl/app_memory.sv rtl/vc_buffer.sv rtl/check_memory.sv rtl/layer_scheduler.sv rtl/decode_core.sv
    tests/core/decode_core_tb.sv"
verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module decode_core_tb \
    --Mdir "$BUILD/obj" -o decode_core_tb $sources > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    --top-module decode_core_tb --Mdir "$BUILD/obj_random" -o decode_core_tb $sources \
    > "$BUILD/build_random.log" 2>&1 || { tail -30 "$BUILD/build_random.log"; exit 1; }

passed=0
failed=0
run() {
    # run NAME LOG ARGUMENTS...
    name=$1
    log=$2
    shift 2
    "$@" > "$log" 2>&1 || true
    if grep -qx "BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|%Error" "$log"; then
        passed=$((passed + 1))
        return 0
    fi
    echo "$name: FAIL"
    grep "ERROR\|BENCH\|%Error" "$log" | head -20
    failed=$((failed + 1))
    return 1
}
for test in pair limits pressure race blocked held limit_end parity_reset line_rate; do
    run "$test" "$BUILD/$test.log" "$BUILD/obj/decode_core_tb" +test=$test +vectors="$BUILD/vectors.hex" \
        && echo "$test: pass"
    random_failed=0
    seed=1
    while [ $seed -le "$SEEDS" ]; do
        run "$test from random values, seed $seed" "$BUILD/${test}_random$seed.log" "$BUILD/obj_random/decode_core_tb" \
            +test=$test +vectors="$BUILD/vectors.hex" +verilator+rand+reset+2 +verilator+seed+$seed || random_failed=1
        seed=$((seed + 1))
    done
    [ $random_failed -eq 1 ] || echo "$test from random values: pass ($SEEDS seeds)"
done
echo "$passed passed, $failed failed"
test $failed -eq 0
