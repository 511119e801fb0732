#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL and on the synthesized netlist
#   four_state_reset.sh [rtl [FILE...] | netlist [NETLIST]]
# With no argument both run, the RTL from rtl/files.f and the flow's netlist.
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECKS_WORK:-$project/build/checks}/four_state
netlist_default=$project/build/orfs/results/asap7/cottonwood_fms/base/1_2_yosys.v
mkdir -p "$work"
"$project/scripts/sim_models.sh" "$work/models"

run() {
    local name=$1
    shift
    local log=$work/$name.log
    echo "four_state_reset: $name, $# design files"
    if ! iverilog -g2012 -o "$work/$name.vvp" -s four_state_reset_tb \
        -f "$work/models/models.f" "$@" "$project/scripts/four_state_reset_tb.sv" > "$work/$name.compile.log" 2>&1; then
        grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -20
        echo "four_state_reset: $name did not compile"
        return 1
    fi
    vvp -n "$work/$name.vvp" > "$log" 2>&1 || true
    grep -E '^(start|end|FAIL|checked|four_state_reset)|ERROR|Error' "$log" | head -20
    if grep -qE 'FAIL|ERROR|Error' "$log" || ! grep -q '^four_state_reset: PASS' "$log"; then
        echo "four_state_reset: $name FAIL (log $log)"
        return 1
    fi
    echo "four_state_reset: $name PASS"
}

mode=${1:-both}
[ $# -gt 0 ] && shift
status=0
case $mode in
    rtl|both)
        if [ "$mode" = rtl ] && [ $# -gt 0 ]; then
            files=("$@")
        else
            mapfile -t files < <(sed -e 's/#.*//' -e 's://.*::' -e '/^\s*$/d' "$project/rtl/files.f" | sed "s:^:$project/:")
        fi
        run rtl "${files[@]}" || status=1
        ;;&
    netlist|both)
        netlist=$netlist_default
        if [ "$mode" = netlist ] && [ $# -gt 0 ]; then
            netlist=$1
        fi
        if [ ! -f "$netlist" ]; then
            echo "four_state_reset: netlist $netlist not found"
            exit 1
        fi
        run netlist "$netlist" || status=1
        ;;
    rtl|netlist|both) ;;
    *)
        echo "usage: $0 [rtl [FILE...] | netlist [NETLIST]]"
        exit 2
        ;;
esac
exit $status
