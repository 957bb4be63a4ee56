#!/usr/bin/env bash
# Build the testbench once with Verilator and run every bench run
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-/var/cache/canterbury-ifr/bench}
threads=${BENCH_THREADS:-4}

runs=(
    "+test=directed"
    "+test=latency"
    "+test=workload"
    "+test=random +seed=1"
    "+test=random +seed=2"
    "+test=reset_clk"
    "+test=reset_apb"
    "+test=ecc"
    "+test=bank_rate"
    "+test=ordering"
    "+test=ack_rate"
)

# Build
mkdir -p "$build"
cd "$root"
echo "bench: building in $build"
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -MAKEFLAGS "OBJCACHE=$(command -v ccache || true)" \
        --top-module ifr_tb -f tb/bench.f -Mdir "$build/obj" -o ifr_tb > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "bench: build failed"
    exit 1
fi
echo "bench: built, $(grep -c '%Warning' "$build/build.log") warnings"

# Run
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/ifr_tb" $plusargs +period_ns=0.666 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    verdict=$(grep -vE '^- |^$' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$log"; then
        failed=$((failed + 1))
        grep -E '^ERROR' "$log" | head -5
    fi
    printf '%-28s %-12s %6.1f s\n' "$name" "${last:-no verdict}" "$seconds"
    grep -E '^FIGURE|^bank_rate:.*per group|^ack_rate:.*flits per cycle$' "$log"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'bench: %d runs, %d failed, %.1f s in all\n' "${#runs[@]}" "$failed" "$total"
[ "$failed" -eq 0 ]
