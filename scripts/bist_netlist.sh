#!/usr/bin/env bash
# Memory BIST on the final BBMUX netlist, judged for each SRAM by its bit of BIST.FAIL
# Usage: BBMUX_SIM="SIMULATOR COMMAND" scripts/bist_netlist.sh NETLIST [MORE_FILE...]
set -uo pipefail

netlist=${1:-build/bbmux/final/bbmux_chip.v}
shift || true
if [ ! -f "$netlist" ]; then
    echo "FAIL bist_netlist: $netlist does not exist"
    exit 1
fi

srams=()
for macro in 0 1 2 3 4 5 6 7; do srams+=("u_core.u_buffer.g_macro[$macro].u_sram.u_macro"); done
for macro in 0 1; do srams+=("u_core.u_meta.g_macro[$macro].u_sram.u_macro"); done

output=$(mktemp)
trap 'rm -f "$output"' EXIT
"$(dirname "$0")/bench_test.sh" bist_netlist bist "$netlist" "$@" | tee "$output"
status=$?

# The bench prints one line for each bit of BIST.FAIL, named by the SRAM it belongs to, and
# each name must be an instance of the netlist.
passed=0
failed=()
for sram in "${srams[@]}"; do
    line=$(grep -F "BIST $sram: " "$output" | tail -n 1)
    result=${line#"BIST $sram: "}
    if ! grep -qF "\\$sram " "$netlist"; then
        echo "FAIL bist_netlist: $sram is no instance of $netlist"
        failed+=("$sram")
    elif [ -z "$line" ]; then
        echo "FAIL bist_netlist: $sram has no result"
        failed+=("$sram")
    elif [ "${result%% *}" = pass ]; then
        echo "PASS bist_netlist: $sram passed March C- ${result#pass }"
        passed=$((passed + 1))
    else
        echo "FAIL bist_netlist: $sram $result"
        failed+=("$sram")
    fi
done

if [ "$passed" -eq ${#srams[@]} ] && [ "$status" -eq 0 ]; then
    echo "PASS bist_netlist: $passed of ${#srams[@]} SRAMs passed March C- on the final netlist"
elif [ "$passed" -eq ${#srams[@]} ]; then
    echo "FAIL bist_netlist: $passed of ${#srams[@]} SRAMs passed March C- on the final netlist but the bist test failed"
    exit 1
else
    echo "FAIL bist_netlist: $passed of ${#srams[@]} SRAMs passed March C- on the final netlist and ${failed[*]} failed"
    exit 1
fi
