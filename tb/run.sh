#!/usr/bin/env bash
# Top-level testbench build and runs

set -u
cd "$(dirname "$0")/.."

build=${TB_BUILD:-build/tb}
period_ns=7.5
runs=(
  "+test=workload"
  "+test=credits"
  "+test=registers"
  "+test=resets"
  "+test=ordering"
  "+test=lock"
  "+test=priority"
  "+test=mbist"
  "+test=mbist_stop"
  "+test=mbist_pulse"
  "+test=bunch_wait"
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
  tb/cesena_ulf_tb.sv
)
echo "run.sh: building the testbench in $build"
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps --top-module cesena_ulf_tb -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$build/obj" -o cesena_ulf_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run.sh: build FAILED"
  exit 1
fi

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  timeout 300 "$build/obj/cesena_ulf_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v "^- " "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" -e "Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  printf "run.sh: %-28s %-4s %6.2f s  %s\n" "$name" "$result" "$seconds" "$(grep '^FIGURE' "$log" | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf "run.sh: %d runs, %d failed, %.2f s in all\n" "${#runs[@]}" "$failed" "$total"
[ $failed -eq 0 ]
