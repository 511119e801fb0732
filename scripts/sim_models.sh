#!/bin/bash
# Icarus models of the ASAP7 cells and register files, written into $1
set -euo pipefail

project=$(cd "$(dirname "$0")/.." && pwd)
out=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# Cell models
# The kit gives RVT models only. The LVT and SLVT cells share their logic, so
# the models are renamed for each flavour. Flop and latch outputs get 20 ps:
# in a zero-delay netlist a flop behind a clock gate sees its clock a delta
# late and would otherwise sample its neighbour's new value.
cells=$out/asap7_cells.v
: > "$cells"
for flavour in L SL; do
    for file in "$kit"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_TT_*.v "$kit"/empty.v; do
        [ -f "$file" ] || { echo "missing $file" >&2; exit 1; }
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.02 (\1, \2);/' "$file" >> "$cells"
    done
done
if [ "$(grep -c 'buf #0.02' "$cells")" -lt 40 ]; then
    echo "clock-to-output delay not applied to the flop models" >&2
    exit 1
fi

# Register file models with their access log calls renamed
for macro in fakeregfile_128x64 fakeregfile_64x64; do
    sed 's/fms_macro_events::note_/fms_macro_events_note_/' "$project/sim/$macro.v" > "$out/$macro.v"
done

printf '%s\n' "$project/scripts/sim_macro_events.sv" "$cells" \
    "$out/fakeregfile_128x64.v" "$out/fakeregfile_64x64.v" > "$out/models.f"
