#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/line_rate}
RTL=${RTL:-rtl}
COUNT=${COUNT:-10}
JOBS=${JOBS:-4}

mkdir -p "$BUILD"
files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$RTL/#g")
verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style --top-module pilotfish_ldpc_tb \
    --Mdir "$BUILD/obj" -o bench $files models/fakeram7_64x256.sv models/fakeram7_256x256.sv \
    tests/core/kit_cells.sv tb/pilotfish_tb_pkg.sv tb/pilotfish_ldpc_tb.sv tests/line_rate/fill_probe.sv \
    > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; exit 1; }
python3 tests/line_rate/draws.py --bench "$BUILD/obj/bench" --out "$BUILD/draws" --count "$COUNT" --jobs "$JOBS" "$@"
