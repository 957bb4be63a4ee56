#!/bin/sh
# Top unit bench
set -e
cd "$(dirname "$0")/../../.."
build=${BUILD_DIR:-/var/cache/canterbury-ifr/top_unit}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

echo "unit: building in $build from $rtl"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb -Mdir "$build/obj" \
    $rtl/common/*.v $rtl/top/*.v \
    tests/unit/top/ifr_bank.sv tests/unit/top/ifr_dir.sv tests/unit/top/ifr_dir_half_model.sv \
    tb/models/*.v tests/unit/top/top_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; echo "unit: build FAIL"; exit 1; }

echo "unit: running ${1:-all}"
"$build/obj/Vtop_tb" +test=${1:-all} | tee "$build/run.log"
grep -q "^UNIT PASS$" "$build/run.log"
