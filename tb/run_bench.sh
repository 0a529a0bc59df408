#!/bin/sh
set -u
rtl_dir=rtl
only=""
build_only=0
slices=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --build-only) build_only=1; shift ;;
    --slices) slices=$2; shift 2 ;;
    *) echo "usage: tb/run_bench.sh [--rtl DIR] [--only RUN] [--slices N] [--build-only], from the project root"; exit 2 ;;
  esac
done
build=build/bench
defines=""
if [ -n "$slices" ]; then
  build=build/bench-$slices-slices
  defines="+define+BENCH_SLICES=$slices"
fi
mkdir -p "$build"

# BUILD
rtl_files="$rtl_dir/pbc_pkg.sv $(ls "$rtl_dir"/*.sv | grep -v '/pbc_pkg.sv$')"
tb_files="tb/pbc_ref_model.sv $(ls tb/pbc_tb_*.sv) tb/pbc_tb.sv"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  $defines --top-module pbc_tb --prefix Vbench -o bench --Mdir "$build/obj" -j 2 --output-groups 2 --output-split-cfuncs 1000 \
  $rtl_files models/sim/*.v $tb_files > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }
make -s -C "$build/obj" -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

[ $build_only -eq 1 ] && exit 0

# RUNS
# A run passes when its last line before the simulator's own report is BENCH PASS and it
# printed no BENCH FAIL and no error.
failed=0
total_ms=0
while IFS= read -r args; do
  [ -z "$args" ] && continue
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ -n "$only" ] && [ "$name" != "$only" ]; then continue; fi
  log="$build/run.$name.log"
  start=$(date +%s%N)
  "$build/obj/bench" +verilator+seed+1 $args +period_ns=0.7407 > "$log" 2>&1
  code=$?
  ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total_ms=$((total_ms + ms))
  last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' | tail -1)
  grep '^FIGURE ' "$log"
  if [ $code -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    failed=1
    last=$(grep -m1 'BENCH FAIL' "$log" || echo "$last")
  fi
  printf '%-20s %4d.%01d s  %s\n' "$name" $((ms / 1000)) $((ms % 1000 / 100)) "$last"
done < tb/bench_runs.txt
printf 'total %d.%01d s\n' $((total_ms / 1000)) $((total_ms % 1000 / 100))
exit $failed
