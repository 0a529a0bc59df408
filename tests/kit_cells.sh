#!/usr/bin/env bash
# Usage: tests/kit_cells.sh KIT_VERILOG OUT [all]
set -euo pipefail
kit=$1
out=$2
mode=${3:-combinational}
mkdir -p "$out"

# The kit ships models of the RVT flavour only; the other flavours have the same functions.
# Its sequential cells are tables of user primitives, which Verilator does not read, so by
# default they and the tables are left out and tests/scan/cells.v stands in. With 'all'
# every group is copied as it is, for the four-state simulator.
groups=(AO OA SIMPLE INVBUF)
[[ $mode == all ]] && groups+=(SEQ)
for flavour in L SL; do
    for group in "${groups[@]}"; do
        source=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
        if [[ $mode == all ]]; then
            cat "$source"
        else
            awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' "$source"
        fi | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/${group}_$flavour.v"
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$kit/empty.v" > "$out/empty_$flavour.v"
done
