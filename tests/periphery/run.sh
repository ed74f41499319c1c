#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/periphery}
RTL=${RTL:-rtl}
PKG=${PKG:-rtl/pilotfish_pkg.sv}
SRAM=${SRAM:-"rtl/sram_256x256.sv models/fakeram7_256x256.sv"}
GATE=${GATE:-"rtl/clock_gate.sv tests/core/kit_cells.sv"}
BENCHES=${*:-"frontend assembler formatter axi_regs"}

sources() {
    case $1 in
        frontend) echo "$RTL/burst_frontend.sv" ;;
        assembler) echo "$SRAM $GATE $RTL/codeword_assembler.sv $RTL/input_buffer.sv" ;;
        formatter) echo "$GATE $RTL/output_formatter.sv" ;;
        axi_regs) echo "$GATE $RTL/axi_regs.sv" ;;
    esac
}

status=0
for bench in $BENCHES; do
    mkdir -p "$BUILD/$bench"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --assert \
        --top-module "tb_$bench" --Mdir "$BUILD/$bench" -o "tb_$bench" \
        "$PKG" $(sources "$bench") "tests/periphery/tb_$bench.sv" > "$BUILD/$bench/build.log" 2>&1 \
        || { echo "$bench: build failed, see $BUILD/$bench/build.log"; status=1; continue; }
    "$BUILD/$bench/tb_$bench" +verilator+quiet > "$BUILD/$bench/run.log" 2>&1 || true
    if grep -qx PASS "$BUILD/$bench/run.log" && ! grep -q -e '^FAIL' -e '%Error' "$BUILD/$bench/run.log"; then
        echo "$bench: PASS, $(grep -B 1 -x PASS "$BUILD/$bench/run.log" | head -n 1)"
    else
        echo "$bench: FAIL, see $BUILD/$bench/run.log"
        grep -m 5 -e FAIL -e Error "$BUILD/$bench/run.log" || true
        status=1
    fi
done
exit $status
