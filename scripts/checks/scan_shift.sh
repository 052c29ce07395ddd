#!/usr/bin/env bash
set -uo pipefail

level=$1
out=$2
map=$3
shift 3
databases=("$@")
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

case $level in
  ocu_part) bench=scripts/checks/scan_shift_part_tb.sv; top=scan_shift_part_tb ;;
  galop_ocu) bench=scripts/checks/scan_shift_top_tb.sv; top=scan_shift_top_tb ;;
  *) echo "FAIL own_scan_shift_$level unknown level"; exit 1 ;;
esac

if [[ ! -s $map ]]; then
  echo "FAIL own_scan_shift_$level no chain map at $map"
  exit 1
fi
awk -F'\t' 'NR > 1 { print $1, $3, $6 }' "$map" > "$out/shift_chains.txt"

# NETLISTS
maps=()
mapped=()
for database in "${databases[@]}"; do
  name=$(basename "$database" .odb)_$(basename "$(dirname "$database")")
  if ! CHECK_ODB=$database CHECK_NETLIST=$out/$name.v openroad -exit -no_init scripts/checks/write_netlist.tcl \
      > "$out/$name.log" 2>&1; then
    echo "FAIL own_scan_shift_$level no netlist from $database: $(grep -m1 -E "FAIL|ERROR" "$out/$name.log")"
    exit 1
  fi
  # The damage script of a test case applies to the level's own database only.
  unset CHECK_DAMAGE
  maps+=(--map "$out/$name.v" "$out/${name}_sim.v")
  mapped+=("$out/${name}_sim.v")
done
if ! python3 scripts/checks/sim_cells.py --kit "$cells" --models "$out/cells_seq.v" "${maps[@]}"; then
  echo "FAIL own_scan_shift_$level cell models or netlists not readable"
  exit 1
fi

# SIMULATION
library=()
for group in AO INVBUF OA SIMPLE; do
  library+=(-l "$cells/asap7sc7p5t_${group}_RVT_TT_201020.v")
done
log=$out/scan_shift.log
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s $top "${mapped[@]}" tb/common/fakeram_256x64.sv "$out/cells_seq.v" \
    "$cells/empty.v" "$bench" "${library[@]}" > "$log" 2>&1; then
  echo "FAIL own_scan_shift_$level netlist does not compile: $(grep -m1 -i error "$log" || grep -m1 -i sorry "$log")"
  exit 1
fi
timeout 3600 vvp -n "$out/scan_shift.vvp" +chains="$out/shift_chains.txt" >> "$log" 2>&1
grep "^SHIFT chain" "$log" | awk '{ print "  " $0 }'
if tail -3 "$log" | grep -q "^SHIFT PASS"; then
  echo "PASS own_scan_shift_$level every chain shifts its length with the mapped inversion"
  exit 0
fi
grep "^SHIFT" "$log" | grep -v "^SHIFT chain" | head -10
grep "^SHIFT chain" "$log" | grep -v " 0 of 100 bits wrong" | head -10 | sed "s/^/FAIL own_scan_shift_$level /"
echo "FAIL own_scan_shift_$level"
exit 1
