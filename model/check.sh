#!/usr/bin/env bash
# Model check run
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 NAME MODEL pass|REGEX [CONSTANT=VALUE ...]" >&2
    exit 2
fi

name=$1
model=$2
expect=$3
shift 3

for tool in rumur cc timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $name: FAILED, $tool is not installed"
        exit 1
    fi
done

build=${BUILD:?BUILD must name the output folder}
threads=${THREADS:-4}
limit=${TIMEOUT:-300}
mkdir -p "$build"

# Copy the model with its constants set
source="$build/$name.m"
cp "$model" "$source"
for setting in "$@"; do
    constant=${setting%%=*}
    value=${setting#*=}
    if ! grep -qE "^  $constant: [0-9]+;" "$source"; then
        echo "model: $name: FAILED, $model has no constant $constant"
        exit 1
    fi
    sed -i -E "s/^(  $constant:) [0-9]+;/\1 $value;/" "$source"
done

# Generate and compile the verifier
echo "model: $name: building"
if ! rumur --threads "$threads" --colour off --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "model: $name: FAILED, rumur stopped"
    cat "$build/$name.rumur.log"
    exit 1
fi
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it under the time limit
echo "model: $name: checking"
log="$build/$name.log"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
elapsed=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ]; then
    echo "model: $name: FAILED, no result within $limit s"
    exit 1
fi

states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)
if [ -z "$states" ]; then
    echo "model: $name: FAILED, exit status $status and no state count in $log"
    tail -n 20 "$log"
    exit 1
fi

# Read the first error, which sits two lines below the trace heading
message=$(sed -n '/error trace for the error/{n;n;p;q}' "$log" | sed -E 's/^[[:space:]]+//')

if [ "$expect" = pass ]; then
    if [ "$status" -ne 0 ] || ! grep -q "No error found" "$log"; then
        echo "model: $name: FAILED after $states states: ${message:-exit status $status}"
        grep -E 'not hit' "$log" || true
        exit 1
    fi
    echo "model: $name: passed, $states states in $elapsed s"
else
    if [ "$status" -eq 0 ]; then
        echo "model: $name: FAILED, the broken variant passed ($states states)"
        exit 1
    fi
    if ! grep -qE "$expect" <<< "$message"; then
        echo "model: $name: FAILED, expected '$expect' but found: ${message:-exit status $status}"
        exit 1
    fi
    echo "model: $name: fails as intended after $states states in $elapsed s: $message"
fi
