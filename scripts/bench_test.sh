#!/usr/bin/env bash
# One run of the BBMUX testbench, judged by the simulator's exit status and the bench's verdict
# Usage: BBMUX_SIM="SIMULATOR COMMAND" scripts/bench_test.sh NAME TEST DESIGN_FILE...
# BBMUX_SIM holds the simulator and its options with bbmux_tb on top; the design files, the
# reference model, the testbench and +test=TEST follow it on the command line.
set -euo pipefail

if [ $# -lt 3 ]; then
    echo "FAIL ${1:-bench_test}: usage: scripts/bench_test.sh NAME TEST DESIGN_FILE..."
    exit 1
fi
name=$1
test=$2
shift 2
files=()
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $name: $file does not exist"
        exit 1
    fi
    files+=("$(realpath "$file")")
done
cd "$(dirname "$0")/.."
if [ -z "${BBMUX_SIM:-}" ]; then
    echo "FAIL $name: BBMUX_SIM names no simulator"
    exit 1
fi

output=$(mktemp)
trap 'rm -f "$output"' EXIT
status=0
$BBMUX_SIM "${files[@]}" model/bbmux_ref_pkg.sv tb/bbmux_tb.sv "+test=$test" 2>&1 | tee "$output" || status=$?

# The bench ends on BENCH PASS or BENCH FAIL; a failed assertion shows only in the exit status.
verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$output" | tail -n 1 || true)
if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
    echo "PASS $name: $(grep -m1 "^test $test:" "$output")"
else
    error=$(grep -m1 '^ERROR \[' "$output" || grep -m1 '^ERROR' "$output" || echo "no error line")
    echo "FAIL $name: test $test ended with status $status and '${verdict:-no verdict}', first error: $error"
    exit 1
fi
