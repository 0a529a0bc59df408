#!/usr/bin/env bash
# Usage: tests/scan/run.sh TOP NETLIST WORK KIT_VERILOG [SLICE_NETLIST SLICE_CHAINS]
set -euo pipefail
top=$1
netlist=$2
work=$3
kit=$4
slice_netlist=${5:-}
slice_chains=${6:-}
here=$(dirname "$0")
root=$(pwd)
threads=${SIM_THREADS:-2}

fail() {
    echo "scan: FAIL ($top): $*" >&2
    exit 1
}
[[ -f $netlist ]] || fail "no netlist $netlist"
mkdir -p "$work"

# CHAINS
# Each chain is traced from its scan_in pin through buffers, inverters and flops to its
# scan_out pin, which gives the length and the inversion that the testbench expects.
trace=(python3 "$here/chains.py" "$netlist" --top "$top" --out "$work/chains.hex")
[[ -n $slice_chains ]] && trace+=(--block "$slice_chains")
"${trace[@]}" > "$work/chains.log" 2>&1 || { cat "$work/chains.log"; fail "the chains do not trace"; }
tail -1 "$work/chains.log"
chains=$(wc -l < "$work/chains.hex")

# MODELS
"$here/../kit_cells.sh" "$kit" "$work/cells" > /dev/null
# The clock gates of every size and flavour that the netlists use take the function of the
# project's ICGx1 model: the layout sizes them up (ICGx5 at the top, ICGx4 in SLVT in the slice).
gates=$(grep -ho 'ICGx[0-9p]*_ASAP7_75t_[A-Z]*' "$netlist" ${slice_netlist:+"$slice_netlist"} | sort -u || true)
for gate in $gates; do
    [[ $gate == ICGx1_ASAP7_75t_L ]] && continue
    sed "s/ICGx1_ASAP7_75t_L/$gate/" models/sim/ICGx1_ASAP7_75t_L.v > "$work/cells/$gate.v"
done
models=("$here/cells.v" models/sim/ICGx1_ASAP7_75t_L.v models/sim/fakeram_256x64.v models/sim/fakeram7_64x256.v
        "$work"/cells/*.v)
[[ -n $slice_netlist ]] && models+=("$slice_netlist")

# BUILD
wrapper="$here/${top#pbc_}_dut.sv"
[[ $top == pbc ]] && wrapper="$here/top_dut.sv"
rm -rf "$work/obj"
verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
    -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-PINMISSING --top-module scan_tb -GCHAINS="$chains" \
    -j "$threads" --Mdir "$work/obj" -o scan_tb \
    "$here/scan_tb.sv" "$wrapper" "${models[@]}" "$netlist" > "$work/build.log" 2>&1 ||
    { tail -30 "$work/build.log"; fail "the testbench does not build"; }

# SHIFT
set +e
"$work/obj/scan_tb" +chains="$work/chains.hex" +verilator+rand+reset+2 +verilator+seed+1 > "$work/run.log" 2>&1
status=$?
set -e
grep "^scan:" "$work/run.log" | grep -v " ok," || true
if (( status != 0 )) || ! grep -q "^BENCH PASS" "$work/run.log"; then
    tail -5 "$work/run.log"
    fail "the shift failed (log $work/run.log)"
fi
echo "scan: PASS ($top): $chains chains shift, $(grep -c ' ok,' "$work/run.log") of them checked"
