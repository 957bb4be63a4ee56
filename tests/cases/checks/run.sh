#!/usr/bin/env bash
# Own sign-off checks on their bad inputs
set -uo pipefail
cd "$(dirname "$0")/../../.."
cases=tests/cases/checks
build=${BUILD:-build}
scratch=$(mktemp -d "${TMPDIR:-/tmp}/checks-cases.XXXXXX")
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# Run one case, then compare its exit code and the text that it must print
expect() {
    local name=$1 code=$2 text=$3
    shift 3
    local log got
    log=$("$@" 2>&1)
    got=$?
    local verdict="ok"
    [ "$got" = "$code" ] || verdict="exit $got, wanted $code"
    grep -qF -- "$text" <<<"$log" || verdict="no line with '$text'"
    echo "checks cases: $name: $verdict"
    if [ "$verdict" = "ok" ]; then
        passed=$((passed + 1))
    else
        echo "$log" | tail -20
        failed=$((failed + 1))
    fi
}

# SLVT share
expect "slvt good" 0 "slvt: PASS" python3 scripts/checks/slvt.py --build $cases/slvt/good
expect "slvt over" 1 "MISS ifr_bank (ifr_bank/final.v): 3 cells" python3 scripts/checks/slvt.py --build $cases/slvt/over
expect "slvt unreadable" 2 "cannot read the statement 'always" python3 scripts/checks/slvt.py --build $cases/slvt/unreadable
expect "slvt missing" 2 "ifr_dir has neither final.v nor 3_place.v" python3 scripts/checks/slvt.py --build $cases/slvt/missing

# Latency table
expect "latency good" 0 "latency: PASS" python3 scripts/checks/latency.py $cases/latency/good.log
expect "latency over" 1 "MISS bank 2 update west: 15 cycles" python3 scripts/checks/latency.py $cases/latency/over.log
expect "latency absent" 1 "MISS bank 3 reserved east: absent" python3 scripts/checks/latency.py $cases/latency/absent.log
expect "latency no ack" 1 "MISS bank 1 invalidate east: no ack came" python3 scripts/checks/latency.py $cases/latency/no_ack.log
expect "latency wrong figure" 1 "MISS FIGURE latency_cycles 13" python3 scripts/checks/latency.py $cases/latency/wrong_figure.log
expect "latency cut" 2 "is cut short" python3 scripts/checks/latency.py $cases/latency/cut.log
expect "latency unreadable" 2 "cannot read 'latency: 0 fill west 14 cycles'" python3 scripts/checks/latency.py $cases/latency/unreadable.log
expect "latency no log" 2 "is missing" python3 scripts/checks/latency.py $scratch/test=latency.log

# Clock and IR drop on a level that is not routed
for level in ifr_bank canterbury_ifr; do
    expect "clock $level not routed" 1 "MISS $level: not routed" \
        python3 scripts/checks/clock_ports.py $level --build $cases/layout --out $scratch/clock
    expect "ir $level not routed" 1 "MISS $level: not routed" \
        python3 scripts/checks/ir_drop.py $level --build $cases/layout --out $scratch/ir
done

# Reports that are cut short or have other columns
expect "clock table cut" 0 "is cut short: 2 registers" python3 -c "
import sys; sys.path.insert(0, 'scripts/checks')
import clock_ports
try:
    clock_ports.read_table('$cases/layout/clock_cut.tsv')
except clock_ports.CannotRun as error:
    print(error)"
expect "ir log cut" 0 "lacks ['drop_pct', 'drop_v']" python3 -c "
import sys; sys.path.insert(0, 'scripts/checks')
import ir_drop
try:
    ir_drop.parse_log('$cases/layout/ir_cut.log', [('u_dir', '')])
except ir_drop.CannotRun as error:
    print(error)"
expect "ir voltage columns" 0 "expected the columns" python3 -c "
import sys; sys.path.insert(0, 'scripts/checks')
import ir_drop
try:
    ir_drop.read_voltages('$cases/layout/voltage_columns.csv')
except ir_drop.CannotRun as error:
    print(error)"

# The top's drc markers at the pins of an SRAM in a partition
expect "drc pins good" 0 "drc: PASS" \
    python3 scripts/checks/drc_macro_pins.py --build $cases/drc/build --signoff $cases/drc/good
expect "drc pins outside" 1 "MISS M4.S.2 at (300.000, 300.000) to (300.010, 300.010): at no SRAM's M4 pins" \
    python3 scripts/checks/drc_macro_pins.py --build $cases/drc/build --signoff $cases/drc/outside
expect "drc pins no drc" 2 "has no drc check" \
    python3 scripts/checks/drc_macro_pins.py --build $cases/drc/build --signoff $cases/drc/no_drc

# With --routed, also the cases on the build's routed directory: a stated
# insertion 40 ps early, and a top grid that gives its straps no VSS feed
if [ "${1:-}" = "--routed" ]; then
    for file in final.v final.spef final.def abstract/ifr_dir.lef; do
        if [ ! -e "$build/ifr_dir/$file" ]; then
            echo "checks cases: the routed directory has no $file in $build/ifr_dir"
            failed=$((failed + 1))
        fi
    done
    mkdir -p "$scratch/build/ifr_dir/abstract" "$scratch/build/canterbury_ifr"
    for kind in v spef def; do
        ln -s "$(realpath "$build/ifr_dir/final.$kind")" "$scratch/build/ifr_dir/final.$kind"
    done
    ln -s "$(realpath "$build/ifr_dir/abstract/ifr_dir.lef")" "$scratch/build/ifr_dir/abstract/ifr_dir.lef"
    cp $cases/layout/ifr_dir.*.insertion "$scratch/build/ifr_dir/abstract/"
    cp $cases/layout/top_grid_no_vss.def "$scratch/build/canterbury_ifr/2_pdn.def"
    expect "clock ifr_dir stated early" 1 "from the stated insertion, beyond 15 ps" \
        python3 scripts/checks/clock_ports.py ifr_dir --build "$scratch/build" --out "$scratch/clock"
    expect "ir ifr_dir no VSS feed" 2 "no VSS via of the top lands on u_dir" \
        python3 scripts/checks/ir_drop.py ifr_dir --build "$scratch/build" --out "$scratch/ir"
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
