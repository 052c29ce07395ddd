#!/usr/bin/env bash
set -uo pipefail

level=$1
out=$2
shift 2
netlists=("$@")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
status=0

case $level in
  ocu_part) bench=scripts/checks/xcheck_part_tb.sv; top=xcheck_part_tb ;;
  galop_ocu) bench=scripts/checks/xcheck_top_tb.sv; top=xcheck_top_tb ;;
  *) echo "FAIL own_xcheck_$level unknown level"; exit 1 ;;
esac

library=()
for group in AO INVBUF OA SIMPLE; do
  library+=(-l "$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
done

# CELL MODELS
mapped=()
maps=()
for netlist in "${netlists[@]}"; do
  target=$out/$(basename "$(dirname "$netlist")")_$(basename "$netlist")
  maps+=(--map "$netlist" "$target")
  mapped+=("$target")
done
if ! python3 scripts/checks/sim_cells.py --kit "$cells" --models "$out/cells_seq.v" "${maps[@]}"; then
  echo "FAIL own_xcheck_$level cell models or netlists not readable"
  exit 1
fi
# A test case damages the level's own netlist.
if [[ -n ${XCHECK_DAMAGE:-} ]] && ! python3 "$XCHECK_DAMAGE" "${mapped[0]}"; then
  echo "FAIL own_xcheck_$level damage script failed"
  exit 1
fi

# One run is judged by its last line, so a compile error or a crash counts as a failure.
run() {
  local name=$1
  shift
  local log=$out/xcheck_$name.log
  if ! iverilog -g2012 -o "$out/xcheck_$name.vvp" -s $top "$@" tb/common/fakeram_256x64.sv "$out/cells_seq.v" \
      "$bench" "${library[@]}" > "$log" 2>&1; then
    echo "FAIL own_xcheck_$level $name does not compile in Icarus: $(grep -m1 -i error "$log" || grep -m1 -i sorry "$log")"
    status=1
    return
  fi
  timeout 1200 vvp -n "$out/xcheck_$name.vvp" >> "$log" 2>&1
  if tail -5 "$log" | grep -q "^XCHECK PASS"; then
    echo "PASS own_xcheck_$level $name: $(grep "^XCHECK $level:" "$log" | head -1)"
  else
    echo "FAIL own_xcheck_$level $name: $(grep -m1 "^XCHECK $level:" "$log"), first $(grep -m1 -E "^XCHECK (edge )?[0-9]" "$log")"
    status=1
  fi
}

# RTL
mapfile -t rtl < <(jq -r '.files[]' designs/$level.json)
run rtl "${rtl[@]}"

# NETLIST
run netlist "${mapped[@]}"

exit $status
