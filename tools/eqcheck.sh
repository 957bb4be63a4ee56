#!/usr/bin/env bash
# Equivalence of a netlist with its RTL in eqcheck
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
libs=()
blackboxes=()
clocks=()
constants=()
scan_out=""
budget=1800
threads=2

# Read the options, then the RTL files behind --
while [ $# -gt 0 ]; do
    case $1 in
        --top) top=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --stages) stages=$2; shift 2 ;;
        --work) work=$2; shift 2 ;;
        --clock) clocks+=("$2"); shift 2 ;;
        --lib) libs+=("$2"); shift 2 ;;
        --blackbox) blackboxes+=("$2"); shift 2 ;;
        --const) constants+=("$2"); shift 2 ;;
        --scan-out) scan_out=$2; shift 2 ;;
        --budget) budget=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --) shift; break ;;
        *) echo "equivalence: unknown option $1"; exit 2 ;;
    esac
done
rtl=("$@")
for name in top netlist stages work; do
    if [ -z "${!name:-}" ]; then
        echo "equivalence: --$name is missing"
        exit 2
    fi
done
if [ ${#clocks[@]} -eq 0 ] || [ ${#rtl[@]} -eq 0 ]; then
    echo "equivalence: no clock or no RTL given"
    exit 2
fi
for file in "$netlist" "${rtl[@]}" "${libs[@]}"; do
    if [ ! -s "$file" ]; then
        echo "equivalence: missing input $file"
        echo "EQUIVALENCE FAIL: $top"
        exit 1
    fi
done
if [ ! -d "$stages" ]; then
    echo "equivalence: missing synthesis stages $stages"
    echo "EQUIVALENCE FAIL: $top"
    exit 1
fi

# Work in the real folder with the inputs one below, because the checker refuses
# symbolic links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work"/eqcheck.work.* "$work"/report*.json "$work"/eqcheck*.log "$work"/job*.yaml "$work"/run*.log
mkdir -p "$work/in"

echo "equivalence: $top: netlist $netlist, modified $(date -r "$netlist" '+%F %T'), sha256 $(sha256sum < "$netlist" | cut -c1-16)"

# Write the reference, without the scan outputs that the netlist keeps
echo "equivalence: $top: writing the reference from ${#rtl[@]} RTL files"
options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do options+=(--lib "$(realpath "$lib")"); done
for box in "${blackboxes[@]}"; do options+=(--blackbox "$box"); done
if [ -n "$scan_out" ]; then options+=(--remove-port "$scan_out"); fi
rtl_paths=()
for file in "${rtl[@]}"; do rtl_paths+=("$(realpath "$file")"); done
if ! gatesyn ref "${options[@]}" "${rtl_paths[@]}" > "$work/ref.log" 2>&1; then
    tail -20 "$work/ref.log"
    echo "EQUIVALENCE FAIL: $top: no reference"
    exit 1
fi
if [ ! -e "$work/in/ref.v.boxes" ]; then
    : > "$work/in/ref.v.boxes"
fi
if [ -s "$work/in/ref.findings" ]; then
    echo "equivalence: reference findings by kind:"
    awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c | sed 's/^/eqcheck:   /'
fi

# Let an x of the RTL take any value where the reference has one, as the netlist
# must pick a value there. Every such place is listed, because it goes unchecked.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
    golden_x=dont_care
    echo "equivalence: the RTL leaves values open, so an x of the reference may take any value:"
    grep -E '^(x|undriven|full_case|parallel_case|warning) ' "$work/in/ref.findings" | sed 's/^/eqcheck:   /'
fi

# Copy the netlist with the scan outputs made internal, and the synthesis stages as hints
if [ -n "$scan_out" ]; then
    python3 "$root/scripts/scan_shift/strip_ports.py" --top "$top" --port "$scan_out" \
        "$(realpath "$netlist")" "$work/in/net.v" || { echo "EQUIVALENCE FAIL: $top"; exit 1; }
else
    cp "$(realpath "$netlist")" "$work/in/net.v"
fi
cp -r "$(realpath "$stages")" "$work/in/stages"

# Fold the copies that the clock tree made of clock gates into their originals.
# Registers of the RTL are free here, because its x needs them so, and free
# registers cannot pair copies of a gate, which may power up apart. The second
# job below proves the folded copy equal to the netlist itself.
python3 "$root/scripts/checks/fold_gate_copies.py" "$work/in/net.v" "$work/in/folded.v" || { echo "EQUIVALENCE FAIL: $top"; exit 1; }
gate_copies=0
if ! cmp -s "$work/in/net.v" "$work/in/folded.v"; then
    gate_copies=1
    candidate=in/folded.v
else
    rm "$work/in/folded.v"
    candidate=in/net.v
fi

# Write the job
quoted() {
    local list=() item
    for item in "$@"; do list+=("'$item'"); done
    local IFS=,
    echo "[${list[*]}]"
}
mapped() {
    local map="" item
    for item in "$@"; do map+="${map:+, }${item%%=*}: ${item#*=}"; done
    echo "{$map}"
}
lib_paths=()
for lib in "${libs[@]}"; do lib_paths+=("$(realpath "$lib")"); done
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['$candidate', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(quoted "${lib_paths[@]}")"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: $(quoted "${clocks[@]}")"
    if [ ${#clocks[@]} -gt 1 ]; then
        # Crossings and glitches between the clocks go unchecked here
        echo "control_rule: off"
    fi
    if [ ${#constants[@]} -gt 0 ]; then
        echo "constants: $(mapped "${constants[@]}")"
    fi
    echo "hints: ['in/stages']"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    echo "threads: $threads"
    echo "budget_wall_s: $budget"
} > "$work/job.yaml"
echo "equivalence: $top: job $work/job.yaml"
sed 's/^/eqcheck:   /' "$work/job.yaml" | grep -v liberty_files

# Prove, in the real folder
prove() {
    local job=$1 log=$2 start seconds
    echo "equivalence: $top: proving $job, at most $budget s"
    start=$(date +%s)
    (cd "$work" && eqcheck --config "$job") > "$work/$log" 2>&1
    status=$?
    seconds=$(( $(date +%s) - start ))
    grep -E 'Verdict|diagnosis' "$work/$log" | head -12 | sed 's/^.*\[eqcheck\] /eqcheck:   /'
    case $status in
        0) meaning="equivalent" ;;
        1) meaning="not equivalent" ;;
        2) meaning="no answer" ;;
        3) meaning="netlist refused" ;;
        4) meaning="job, library or reference refused" ;;
        5) meaning="the checker could not run" ;;
        *) meaning="unknown exit" ;;
    esac
    echo "equivalence: $top: $job exit $status ($meaning) after $seconds s"
}
prove job.yaml run.log
if [ "$status" -ne 0 ]; then
    echo "EQUIVALENCE FAIL: $top"
    exit 1
fi

# Prove the netlist equal to its folded copy, register by register. The copies
# of a gate are taken to power up alike, as each copy's latch follows the same
# enable while the clock is low.
if [ "$gate_copies" -eq 1 ]; then
    {
        echo "input_paths:"
        echo "  - ['in/folded.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "verilog_design1_top: '$top'"
        echo "verilog_design2_top: '$top'"
        echo "liberty_files: $(quoted "${lib_paths[@]}")"
        echo "registers: paired"
        echo "golden_x: free"
        echo "cloned_gates: allow"
        echo "clock: $(quoted "${clocks[@]}")"
        if [ ${#clocks[@]} -gt 1 ]; then
            echo "control_rule: off"
        fi
        if [ ${#constants[@]} -gt 0 ]; then
            echo "constants: $(mapped "${constants[@]}")"
        fi
        echo "report_json: report_copies.json"
        echo "log_file: eqcheck_copies.log"
        echo "threads: $threads"
        echo "budget_wall_s: $budget"
    } > "$work/job_copies.yaml"
    prove job_copies.yaml run_copies.log
    if [ "$status" -ne 0 ]; then
        echo "EQUIVALENCE FAIL: $top"
        exit 1
    fi
fi
echo "EQUIVALENCE PASS: $top"
