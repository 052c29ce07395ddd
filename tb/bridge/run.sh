#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench_bridge}
mkdir -p "$build"
period_ns=0.8333

runs=(
  "+test=regs"
  "+test=fabric_reset +skew=request"
  "+test=fabric_reset +skew=data"
  "+test=core_reset +skew=core_reset"
  "+test=core_reset +skew=ack"
  "+test=fabric_reset +skew=none +late=30 +seed=1"
  "+test=fabric_reset +skew=none +late=30 +seed=2"
  "+test=core_reset +skew=none +late=30 +seed=3"
  "+test=core_reset +skew=none +late=30 +seed=4"
)

# SOURCES
# The bench's own ocu_sync stands in for the one in rtl/common, so that a synchronizer can
# resolve a cycle late (+late=PERCENT). Without +late it behaves as the RTL.
sources=(
  rtl/common/ocu_pkg.sv
  rtl/top/ocu_reg_pkg.sv
  rtl/common/ocu_reset_sync.sv
  tb/bridge/ocu_sync.sv
  rtl/top/ocu_ahb_slave.sv
  rtl/top/ocu_reg_file.sv
  tb/bridge/ocu_bridge_tb.sv
)
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL build: missing $file"
    exit 1
  fi
done

# BUILD
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module ocu_bridge_tb -Mdir "$build/obj" -o ocu_bridge_tb \
     "${sources[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL build: see $build/build.log"
  exit 1
fi

# RUNS
# Names on the command line pick runs by test name, for example: run.sh core_reset
if [[ $# -gt 0 ]]; then
  picked=()
  for plusargs in "${runs[@]}"; do
    for wanted in "$@"; do
      [[ " $plusargs " == *" +test=$wanted "* ]] && picked+=("$plusargs")
    done
  done
  runs=("${picked[@]}")
fi
failures=0
start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "${plusargs//+/}" | tr ' ' ',')
  log="$build/${name//=/_}.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/obj/ocu_bridge_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' "$log"; then
    printf 'PASS %-46s %6.2f s\n' "$name" "$seconds"
  else
    reason=$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
    printf 'FAIL %-46s %6.2f s  %s\n' "$name" "$seconds" "${reason:-exit $status, last line: $last}"
    failures=$((failures + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[[ $failures -eq 0 ]]
