#!/usr/bin/env bash
# Route and slack gate on its small cases
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/route
scratch=$(mktemp -d "${TMPDIR:-/tmp}/route-cases.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Lay out a build of the directory alone: its ECO log (or none), final.def
# and route mark, then run the gate with a pending list and a route exit code
expect() {
    local name=$1 log=$2 routed=$3 status=$4 pending=$5 code=$6 text=$7
    local build=$scratch/$name/build marks=$scratch/$name/routed
    mkdir -p "$build/ifr_dir/logs" "$marks"
    [ "$log" = none ] || cp "$cases/$log" "$build/ifr_dir/logs/eco.log"
    if [ "$routed" = yes ]; then
        touch "$build/ifr_dir/final.def" "$marks/ifr_dir"
    fi
    local output got
    output=$(python3 scripts/check_route.py ifr_dir --build "$build" --routed "$marks" \
        --route-status "$status" --pending "$cases/$pending" 2>&1)
    got=$?
    local verdict="ok"
    [ "$got" = "$code" ] || verdict="exit $got, wanted $code"
    grep -qF -- "$text" <<<"$output" || verdict="no line with '$text'"
    echo "route cases: $name: $verdict"
    if [ "$verdict" = "ok" ]; then
        passed=$((passed + 1))
    else
        echo "$output"
        failed=$((failed + 1))
    fi
}

# Slack met, and the report before the ECO left out
expect met eco_met.log yes 0 pending_none 0 "check_route: PASS"

# Negative slack, listed or not
expect "hold miss" eco_hold_miss.log yes 0 pending_none 1 "MISS hold slack -3.9 ps after the ECO"
expect "hold miss listed" eco_hold_miss.log yes 0 pending_hold 0 "listed as ifr_dir:slack:hold/*"
expect "setup miss under a hold row" eco_setup_miss.log yes 0 pending_hold 1 "MISS setup slack -0.0 ps after the ECO"
expect "setup miss under a row of one corner" eco_setup_miss.log yes 0 pending_other_corner 1 "MISS setup slack -0.0 ps"
expect "setup miss under the whole check" eco_setup_miss.log yes 0 pending_whole 0 "listed as ifr_dir:slack"
expect "setup miss under the flow's own row" eco_setup_miss.log yes 0 pending_eco_setup 0 "listed as eco_setup_ifr_dir"
expect "hold miss under the flow's setup row" eco_hold_miss.log yes 0 pending_eco_setup 1 "MISS hold slack -3.9 ps"

# Figures that can't be read
expect "unreadable figure" eco_unreadable.log yes 0 pending_whole 2 "cannot read the hold figure in 'worst slack min INF'"
expect "log cut short" eco_cut.log yes 0 pending_whole 2 "has no hold figure"
expect "no log" none yes 0 pending_whole 2 "eco.log is missing"
expect "no pending list" eco_met.log yes 0 pending_absent 2 "pending_absent is missing"

# A route that fails, listed or not, and one that fails at no level
expect "not routed" eco_met.log no 2 pending_none 1 "MISS not routed, its route targets failed"
expect "not routed, listed" eco_met.log no 2 pending_route 0 "listed as route_ifr_dir"
expect "route failed at no level" eco_met.log yes 2 pending_none 2 "the route exited 2 with every level's targets made"

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
