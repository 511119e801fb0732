#!/bin/bash
# Four-state reset simulation in Icarus, on the RTL and on the final netlist, at
# several pclk phases
#   four_state_reset.sh [rtl [FILE...] | netlist [NETLIST]]
# With no argument both run, the RTL from rtl/files.f and the flow's final netlist.
#
# The RTL runs as Yosys elaborates it (processes turned into multiplexers and
# flops, nothing optimized away), so that an unknown condition gives an unknown
# result. Icarus on the source would take the else branch of an unknown 'if'
# and hide an unknown register.
#
# pclk's first rising edge comes 5 ns after its offset. The core's request
# synchronizer first samples at 6.5 ns, so the offsets put the first pclk edge
# before it (5.3 ns) and after it (6.7, 9.3 and 12.9 ns).
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
work=${CHECKS_WORK:-$project/build/checks}/four_state
netlist_default=$project/build/orfs/results/asap7/cottonwood_fms/base/6_final.v
offsets_ps=${FOUR_STATE_OFFSETS_PS:-300 1700 4300 7900}
mkdir -p "$work"
"$project/scripts/sim_models.sh" "$work/models"

run() {
    local name=$1
    shift
    echo "four_state_reset: $name, $# design files, pclk offsets $offsets_ps ps"
    if ! iverilog -g2012 -o "$work/$name.vvp" -s four_state_reset_tb \
        -f "$work/models/models.f" "$@" "$project/scripts/four_state_reset_tb.sv" > "$work/$name.compile.log" 2>&1; then
        grep -v 'sorry: ifnone' "$work/$name.compile.log" | head -20
        echo "four_state_reset: $name did not compile"
        return 1
    fi
    local offset pids=()
    for offset in $offsets_ps; do
        vvp -n "$work/$name.vvp" "+pclk_offset_ps=$offset" > "$work/$name.$offset.log" 2>&1 &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || true
    done
    local status=0 log
    for offset in $offsets_ps; do
        log=$work/$name.$offset.log
        grep -E '^(pclk offset|start|end|FAIL|checked|four_state_reset)|ERROR|Error' "$log" | head -20
        if grep -qE 'FAIL|ERROR|Error' "$log" || ! grep -q '^four_state_reset: PASS' "$log"; then
            echo "four_state_reset: $name at pclk offset $offset ps FAIL (log $log)"
            status=1
        else
            echo "four_state_reset: $name at pclk offset $offset ps PASS"
        fi
    done
    return $status
}

# The RTL as Yosys elaborates it, macros and the clock-gate cell left as black boxes
elaborate() {
    local out=$work/rtl_elaborated.v
    local sources=$work/rtl_sources.f
    printf '%s\n' "$@" > "$sources"
    local libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
    if ! TMPDIR=/tmp yosys -q -p "read_liberty -lib $libs/fakeregfile_128x64.lib $libs/fakeregfile_64x64.lib \
        $libs/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib; \
        read_slang -f $sources; \
        hierarchy -top cottonwood_fms; proc; pmuxtree; flatten; opt_clean; \
        write_verilog -noattr $out" > "$work/rtl_elaborate.log" 2>&1; then
        tail -n 20 "$work/rtl_elaborate.log"
        echo "four_state_reset: the RTL did not elaborate"
        return 1
    fi
    echo "$out"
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
        if elaborated=$(elaborate "${files[@]}"); then
            run rtl "$elaborated" || status=1
        else
            echo "$elaborated"
            status=1
        fi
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
