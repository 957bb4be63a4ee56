#!/usr/bin/env bash
# Expected failure of a check
set -u -o pipefail

# Take the case name, the pattern of the reason, the log and then the check's command
if [ $# -lt 4 ]; then
    echo "case: give a name, a pattern, a log and a command"
    exit 2
fi
name=$1
pattern=$2
log=$3
shift 3
mkdir -p "$(dirname "$log")"

echo "case $name: running the check on its faulty input"
"$@" > "$log" 2>&1
status=$?
grep -E '^(scan|fourstate|equivalence|bad): |^(SCAN SHIFT|FOURSTATE|EQUIVALENCE) ' "$log" | tail -8 | sed 's/^/    /'
if [ "$status" -eq 0 ]; then
    echo "case $name: FAIL, the check passed"
    exit 1
fi
if ! grep -qE "$pattern" "$log"; then
    echo "case $name: FAIL, the check failed but not with /$pattern/"
    exit 1
fi
echo "case $name: PASS, the check failed with /$pattern/"
