#!/bin/bash
# Scan shift simulation of the stitched netlist through every chain
#   scan_flush.sh [DATABASE [CHAIN_LIST]]
# The database defaults to the latest of 6_final, 4_cts and 3_place, the chain
# list to scan_chains.txt beside it.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
results=$project/build/orfs/results/asap7/cottonwood_fms/base
work=${CHECKS_WORK:-$project/build/checks}/scan_flush
threads=2

database=${1:-}
if [ -z "$database" ]; then
    for stage in 6_final 4_cts 3_place; do
        if [ -f "$results/$stage.odb" ]; then
            database=$results/$stage.odb
            break
        fi
    done
fi
if [ ! -f "$database" ]; then
    echo "scan_flush: no placed database (${database:-none})"
    exit 1
fi
chains=${2:-$(dirname "$database")/scan_chains.txt}
if [ ! -f "$chains" ]; then
    echo "scan_flush: no chain list $chains"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"
echo "scan_flush: $database"

# Netlist and chain table from the database
if ! SCAN_DB=$database SCAN_CHAINS=$chains SCAN_OUT=$work \
    openroad -no_init -no_splash -threads $threads -exit "$project/scripts/scan_trace.tcl" > "$work/trace.log" 2>&1; then
    grep -E 'FAIL|ERROR|Error' "$work/trace.log" | head -10
    echo "scan_flush: FAIL, the chains could not be traced (log $work/trace.log)"
    exit 1
fi
grep -E '^chain' "$work/trace.log"
if grep -qE 'FAIL|ERROR' "$work/trace.log" || [ ! -s "$work/chains.txt" ] || [ ! -s "$work/netlist.v" ]; then
    echo "scan_flush: FAIL, the chains could not be traced (log $work/trace.log)"
    exit 1
fi

# Shift simulation
"$project/scripts/sim_models.sh" "$work/models"
if ! iverilog -g2012 -o "$work/flush.vvp" -s scan_flush_tb -f "$work/models/models.f" \
    "$work/netlist.v" "$project/scripts/scan_flush_tb.sv" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | head -20
    echo "scan_flush: FAIL, the netlist did not compile"
    exit 1
fi
vvp -n "$work/flush.vvp" +chains="$work/chains.txt" > "$work/flush.log" 2>&1 || true
grep -E '^(chain|FAIL|scan_flush)' "$work/flush.log" | head -40
if grep -q FAIL "$work/flush.log" || ! grep -q '^scan_flush: PASS' "$work/flush.log"; then
    echo "scan_flush: FAIL (log $work/flush.log)"
    exit 1
fi
