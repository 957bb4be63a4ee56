#!/usr/bin/env bash
# Run the testbench in Poppy, four-state, one run per plusarg set
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
logs=${BENCH_LOGS:-/var/cache/canterbury-ifr/bench/poppy}
mkdir -p "$logs"
cd "$root"

if [ $# -gt 0 ]; then
    runs=("$@")
else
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
    )
fi

failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | sed 's/+//g; s/ /,/g')
    log="$logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    poppy sim -f tb/bench.f --timescale 1ns/1ps --top ifr_tb --seed 1 $plusargs +period_ns=0.666 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
        failed=$((failed + 1))
        grep -E '^ERROR|[Ee]rror' "$log" | head -5
    fi
    printf '%-28s %-12s exit %d %8.1f s\n' "$name" "${verdict:-no verdict}" "$status" "$seconds"
done
printf 'poppy bench: %d runs, %d failed\n' "${#runs[@]}" "$failed"
[ "$failed" -eq 0 ]
