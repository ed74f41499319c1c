#!/bin/sh
# Line-rate draws through the specification's testbench: COUNT draws of every kind with all
# flops starting at zero, then RANDOM_COUNT draws of the kinds that stop parity passes from
# random initial values of every flop and memory.
set -eu
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/line_rate}
RTL=${RTL:-rtl}
COUNT=${COUNT:-10}
RANDOM_COUNT=${RANDOM_COUNT:-8}
RANDOM_KINDS=${RANDOM_KINDS:-parity_stop,limit_end,paused,behind}
JOBS=${JOBS:-4}

mkdir -p "$BUILD"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL/#g")
bench="$files models/fakeram7_64x256.sv models/fakeram7_256x256.sv tests/core/kit_cells.sv tb/pilotfish_tb_pkg.sv
    tb/pilotfish_ldpc_tb.sv tests/line_rate/fill_probe.sv"
verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --top-module pilotfish_ldpc_tb \
    --Mdir "$BUILD/obj" -o bench $bench > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
status=0
python3 tests/line_rate/draws.py --bench "$BUILD/obj/bench" --out "$BUILD/draws" --count "$COUNT" --jobs "$JOBS" "$@" \
    || status=1
if [ "$RANDOM_COUNT" -gt 0 ]; then
    verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
        --top-module pilotfish_ldpc_tb --Mdir "$BUILD/obj_random" -o bench $bench tests/line_rate/start_checks.sv \
        > "$BUILD/build_random.log" 2>&1 || { tail -30 "$BUILD/build_random.log"; exit 1; }
    echo "from random initial values:"
    python3 tests/line_rate/draws.py --bench "$BUILD/obj_random/bench" --out "$BUILD/draws_random" --random-init \
        --kinds "$RANDOM_KINDS" --count "$RANDOM_COUNT" --jobs "$JOBS" || status=1
fi
exit $status
