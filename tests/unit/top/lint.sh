#!/bin/sh
# Top RTL lint
set -e
cd "$(dirname "$0")/../../.."

echo "lint: collecting sources"
sources="rtl/common/*.v rtl/top/*.v"
for level in bank dir; do
    if [ -f rtl/$level/ifr_$level.v ]; then
        sources="$sources rtl/$level/*.v"
    else
        echo "lint: rtl/$level has no ifr_$level.v, using the timing model"
        sources="$sources tests/unit/top/ifr_$level.sv"
        [ $level = dir ] && sources="$sources tests/unit/top/ifr_dir_half_model.sv"
    fi
done

log=$(mktemp)
echo "lint: running on $(echo $sources | wc -w) patterns"
verilator --lint-only -Wall -Wno-fatal --top-module canterbury_ifr $sources tb/models/*.v > "$log" 2>&1 || true

if grep -q "%Error" "$log"; then
    grep "%Error" "$log"
    echo "lint: FAIL (errors)"
    exit 1
fi

count=$(grep "%Warning" "$log" | grep -c " rtl/" || true)
grep "%Warning" "$log" | grep " rtl/" || true
echo "lint: $count warnings in rtl/"
rm -f "$log"
[ "$count" -eq 0 ] && echo "lint: PASS" || { echo "lint: FAIL"; exit 1; }
