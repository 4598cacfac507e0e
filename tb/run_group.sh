#!/usr/bin/env bash
# Partition testbench build and runs

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb_group}
period_ns=7.5
runs=(
  "+test=credits_start"
  "+test=credits_loop"
  "+test=credits_random"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

# Build
mkdir -p "$build"
sources=(
  tb/ulf_tb_pkg.sv
  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  tb/models/sg13g2_slgcp_1.v
  tb/models/sg13g2_mux2_2.v
  rtl/*.sv
  tb/ulf_group_tb.sv
)
echo "run_group.sh: building the testbench in $build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module ulf_group_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o ulf_group_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_group.sh: build FAILED"
  exit 1
fi

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 60 "$build/obj/ulf_group_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
    grep -e "BENCH FAIL" -e "%Error" "$log" | head -n 20
  fi
  printf "run_group.sh: %-22s %-4s %6.2f s\n" "$name" "$result" "$seconds"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "run_group.sh: %d runs, %d failed, %.2f s in all\n" "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
