#!/usr/bin/env bash
# Four-state reset check of a netlist in Poppy
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
    echo "fourstate: give the output folder, then the options of scripts/scan_shift/fourstate_bench.py"
    exit 2
fi
out=$1
shift
mkdir -p "$out"

# Write the bench, the kit models and the file list
python3 "$root/scripts/scan_shift/fourstate_bench.py" --out "$out" "$@" || exit 1

# Simulate from x with the kit models, timing off
echo "fourstate: simulating in Poppy (log $out/sim.log)"
start=$(date +%s)
poppy sim -f "$out/files.f" --top fourstate_tb --timescale 1ns/1ps -nospecify --seed 1 2>&1 \
    | tee "$out/sim.log" | grep --line-buffered -E '^fourstate:|^FOURSTATE|rror'
status=$?
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$out/sim.log" | tail -1)
echo "fourstate: simulator exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ] || [ "$verdict" != "FOURSTATE PASS" ]; then
    echo "FOURSTATE FAIL: $out"
    exit 1
fi
echo "FOURSTATE PASS: $out"
