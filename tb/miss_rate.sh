#!/bin/sh
# Runs the miss test over a fixed set of seeds and reports the lowest and mean of
# miss_lines_per_cycle. Every run must pass, so every seed meets the bench's bar.
set -u
seeds="1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20"
jobs=4
while [ $# -gt 0 ]; do
  case "$1" in
    --seeds) seeds=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "usage: tb/miss_rate.sh [--seeds \"N ...\"] [-j JOBS], from the project root"; exit 2 ;;
  esac
done

tb/run_bench.sh --build-only || exit 1
build=build/bench

# RUNS
for seed in $seeds; do echo "$seed"; done |
  xargs -P "$jobs" -I SEED sh -c \
    "$build/obj/bench +verilator+seed+1 +test=miss +seed=SEED +period_ns=0.7407 > $build/run.miss.seed=SEED.log 2>&1; echo \$? > $build/run.miss.seed=SEED.code"

# REPORT
# A run fails on a missing figure, a non-zero exit, a BENCH FAIL or a last line other than
# BENCH PASS.
failed=0
figures=""
printf '%-6s %-8s %s\n' seed figure result
for seed in $seeds; do
  log="$build/run.miss.seed=$seed.log"
  figure=$(sed -n 's/^FIGURE miss_lines_per_cycle //p' "$log")
  last=$(sed '/^- .*Verilog \$finish/,$d' "$log" | grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' | tail -1)
  result="$last"
  if [ -z "$figure" ] || [ "$(cat "$build/run.miss.seed=$seed.code")" != 0 ] || [ "$last" != "BENCH PASS" ] ||
     grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    failed=1
    result=$(grep -m1 'BENCH FAIL' "$log" || echo "$last")
  fi
  printf '%-6s %-8s %s\n' "$seed" "${figure:-none}" "$result"
  [ -n "$figure" ] && figures="$figures $figure"
done
echo "$figures" | awk '{ if (NF == 0) exit 1; low = $1; for (i = 1; i <= NF; i++) { sum += $i; if ($i < low) low = $i }
  printf "miss_lines_per_cycle over %d seeds: lowest %.3f, mean %.3f\n", NF, low, sum / NF }' || failed=1
exit $failed
