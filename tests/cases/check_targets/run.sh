#!/usr/bin/env bash
# Floorplan and scan target check on its small cases
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/check_targets
failed=0

# Run one case and compare its exit code and misses
expect() {
    local level=$1 def=$2 code=$3
    shift 3
    local log
    log=$(python3 scripts/check_targets.py "$level" "$cases/$def" --lef "$cases/partitions.lef" 2>&1)
    local got=$?
    local verdict="ok"
    [ "$got" = "$code" ] || verdict="exit $got, wanted $code"
    for miss in "$@"; do
        grep -q "^check_targets: $level: $miss: MISS" <<<"$log" || verdict="$miss not reported"
    done
    echo "check_targets cases: $def: $verdict"
    if [ "$verdict" != "ok" ]; then
        echo "$log"
        failed=$((failed + 1))
    fi
}

expect ifr_bank bank_good.def 0
expect ifr_bank bank_bad.def 1 pins "macro orientation" scan
expect canterbury_ifr top_good.def 0
expect canterbury_ifr top_bad.def 1 keep-out pins partitions scan

echo "$((4 - failed)) passed, $failed failed"
[ "$failed" = 0 ]
