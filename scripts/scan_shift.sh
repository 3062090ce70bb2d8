#!/usr/bin/env bash
# Scan shift simulation of the final BBMUX netlist with the kit's cell models
# Usage: BBMUX_SIM="SIMULATOR COMMAND" scripts/scan_shift.sh NETLIST
# BBMUX_SIM holds the simulator and its options for a netlist with bbmux_scan_tb on top;
# the source files follow it on the command line.
set -euo pipefail

netlist=$(realpath -m "${1:-build/bbmux/final/bbmux_chip.v}")
cd "$(dirname "$0")/.."
if [ -z "${BBMUX_SIM:-}" ]; then
    echo "FAIL scan_shift: BBMUX_SIM names no simulator"
    exit 1
fi
if [ ! -f "$netlist" ]; then
    echo "FAIL scan_shift: $netlist does not exist"
    exit 1
fi

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sources=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$netlist"
    tests/scan/bbmux_scan_tb.sv
)

# The testbench prints a line for each chain; the simulator's exit status carries the verdict.
output=$(mktemp)
trap 'rm -f "$output"' EXIT
status=0
$BBMUX_SIM "${sources[@]}" 2>&1 | tee "$output" || status=$?
if [ $status -ne 0 ]; then
    echo "FAIL scan_shift: the simulation ended with status $status"
    exit $status
fi

# A chain that bypasses flops still repeats its input, so the lengths must add up to every scan
# flop of the netlist that is not a spare.
spares=$(grep -cE '^\s*sg13g2_sdf\S+\s+\\?spare_' "$netlist" || true)
chains=$(grep -c '^PASS chain' "$output" || true)
shifted=$(sed -n 's/^PASS chain .* through \([0-9]*\) flops.*/\1/p' "$output" | awk '{sum += $1} END {print sum + 0}')
total=$(grep -cE '^\s*sg13g2_sdf\S+\s' "$netlist" || true)
flops=$((total - spares))
if [ "$chains" -eq 4 ] && [ "${shifted:-0}" -eq "$flops" ]; then
    echo "PASS scan_lengths: ${shifted} flops shifted through $chains chains, $flops scan flops in the netlist besides $spares spares"
else
    echo "FAIL scan_lengths: ${shifted:-0} flops shifted through $chains passing chains, $flops scan flops in the netlist besides $spares spares"
    exit 1
fi
