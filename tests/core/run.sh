#!/bin/sh
set -e
BUILD=${BUILD:-build/core}
mkdir -p "$BUILD"
python3 tests/core/make_vectors.py "$BUILD/vectors.hex"
verilator --binary --timing -j "${JOBS:-8}" -Wno-fatal -Wno-lint -Wno-style --top-module decode_core_tb \
    --Mdir "$BUILD/obj" -o decode_core_tb \
    rtl/pilotfish_pkg.sv rtl/edge_rom.sv rtl/group_rom.sv \
    models/fakeram7_64x256.sv models/fakeram7_256x256.sv tests/core/kit_cells.sv \
    rtl/sram_256x256.sv rtl/sram_64x256.sv rtl/clock_gate.sv rtl/rotator.sv rtl/node_lane.sv \
    rtl/app_memory.sv rtl/vc_buffer.sv rtl/check_memory.sv rtl/layer_scheduler.sv rtl/decode_core.sv \
    tests/core/decode_core_tb.sv > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }

passed=0
failed=0
for test in pair limits pressure race blocked held limit_end line_rate; do
    "$BUILD/obj/decode_core_tb" +test=$test +vectors="$BUILD/vectors.hex" > "$BUILD/$test.log" 2>&1 || true
    if grep -qx "BENCH PASS" "$BUILD/$test.log" && ! grep -q "BENCH FAIL\|%Error" "$BUILD/$test.log"; then
        echo "$test: pass"
        passed=$((passed + 1))
    else
        echo "$test: FAIL"
        grep "ERROR\|BENCH\|%Error" "$BUILD/$test.log" | head -20
        failed=$((failed + 1))
    fi
done
echo "$passed passed, $failed failed"
test $failed -eq 0
