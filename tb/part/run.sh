#!/usr/bin/env bash
set -uo pipefail

cd "$(dirname "$0")/../.."
build=${BENCH_BUILD:-build/bench_part}
mkdir -p "$build"

runs=(
  "+test=workload"
  "+test=walks_pending"
  "+test=fills"
  "+test=change"
  "+test=ecc"
  "+test=deny"
  "+test=credits"
  "+test=resets"
  "+test=mbist"
  "+test=inflight_trigger"
  "+test=change_races"
  "+test=shift"
)
if (($# > 0)); then
  runs=()
  for name in "$@"; do
    runs+=("+test=$name")
  done
fi
period_ns=0.8333

# BUILD
rtl=(rtl/common/ocu_pkg.sv)
for file in rtl/common/*.sv rtl/part/*.sv; do
  [[ $file == rtl/common/ocu_pkg.sv ]] || rtl+=("$file")
done
bench=(
  tb/common/ocu_ref_pkg.sv
  tb/common/fakeram_256x64.sv
  tb/common/ocu_mesh_model.sv
  tb/common/ocu_slice_model.sv
  tb/common/ocu_fill_model.sv
  tb/common/ocu_part_ref.sv
  tb/part/ocu_part_tb.sv
)
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module ocu_part_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -y "$cells" \
    -Mdir "$build/obj" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "BUILD FAIL"
  exit 1
fi

# RUNS
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=${run#+}
  log=$build/${name//[=+ ]/_}.log
  run_start=$(date +%s.%N)
  timeout 120 "$build/obj/Vocu_part_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS  %-22s %6.2f s\n" "$name" "$seconds"
  else
    printf "FAIL  %-22s %6.2f s  %s\n" "$name" "$seconds" "$(grep -m1 'BENCH FAIL\|%Error' "$log" || echo "$last")"
    failed=1
  fi
done
printf "total %.2f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
exit $failed
