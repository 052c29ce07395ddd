#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench_top}
mkdir -p "$build"
period_ns=0.8333

runs=(
  "+test=workload"
  "+test=change"
  "+test=keyremap"
  "+test=vlog"
  "+test=regs"
  "+test=core_reset"
  "+test=reset_xfer"
  "+test=reset_min +seed=7"
  "+test=mbist"
  "+test=mbist_end"
  "+test=shift"
  "+test=races"
  "+test=findings"
)

# SOURCES
sources=(rtl/common/ocu_pkg.sv)
for file in rtl/common/*.sv rtl/part/*.sv rtl/top/*.sv; do
  [[ $file == rtl/common/ocu_pkg.sv ]] || sources+=("$file")
done
sources+=(tb/common/fakeram_256x64.sv tb/top/top_ref_pkg.sv)
for file in tb/top/*.sv; do
  [[ $file == tb/top/top_ref_pkg.sv ]] || sources+=("$file")
done
for file in "${sources[@]}"; do
  if [[ ! -f $file ]]; then
    echo "FAIL build: missing $file"
    exit 1
  fi
done

# BUILD
# Package files must come first, so the rtl and tb packages come first.
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=()
for file in "$stdcell"/asap7sc7p5t_*.v; do
  cells+=(-v "$file")
done
packages=()
others=()
for file in "${sources[@]}"; do
  if grep -q '^ *package ' "$file"; then packages+=("$file"); else others+=("$file"); fi
done
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module galop_ocu_tb -Mdir "$build/obj" -o galop_ocu_tb \
     "${cells[@]}" "${packages[@]}" "${others[@]}" > "$build/build.log" 2>&1; then
  echo "FAIL build: see $build/build.log"
  exit 1
fi

# RUNS
# Names on the command line pick runs by test name, for example: run.sh change races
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
  timeout 120 "$build/obj/galop_ocu_tb" $plusargs "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [[ $status -eq 0 && $last == "BENCH PASS" ]] &&
     ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '%Fatal' "$log"; then
    printf 'PASS %-24s %6.2f s\n' "$name" "$seconds"
  else
    reason=$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
    printf 'FAIL %-24s %6.2f s  %s\n' "$name" "$seconds" "${reason:-exit $status, last line: $last}"
    failures=$((failures + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'total %.2f s, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[[ $failures -eq 0 ]]
