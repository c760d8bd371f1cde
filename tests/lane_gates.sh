#!/bin/bash
# usage: tests/lane_gates.sh [-o WORK_DIR] [BUILD_DIR]    (default build/prc)
set -euo pipefail

check=lane_gates
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

work=
while getopts "o:h" option; do
  case $option in
    o) work=$OPTARG ;;
    *) echo "usage: tests/lane_gates.sh [-o WORK_DIR] [BUILD_DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=${1:-build/prc}
work=$(realpath -m "${work:-$build/checks/lane_gates}")
rm -rf "$work"
mkdir -p "$work"

# a run passes with BENCH PASS, no failure after it, and the monitor's count of the gates it found
failed=0
judge() {
  local kind=$1 name=$2 log=$3
  local verdict=pass summary=
  if [ -f "$log" ]; then
    summary=$(grep -m 1 '^gate monitor: [0-9]* lane clock gates' "$log" || true)
  fi
  if [ -z "$summary" ] || ! grep -q '^BENCH PASS' "$log" || grep -q 'BENCH FAIL' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
    summary=$( (grep -m 1 'BENCH FAIL' "$log" || grep -m 1 '^gate monitor' "$log" || tail -n 1 "$log") 2>&1 || true)
  fi
  printf '%-4s %-7s %-22s %s\n' "$verdict" "$kind" "$name" "${summary#gate monitor: }"
}

bench_files() {
  python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))'
  echo tb/prc_gate_monitor.sv
}

# every bench run on the RTL
{
  python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))'
  bench_files
} > "$work/rtl.f"
tests/run_bench.sh -o "$work/rtl" -f "$work/rtl.f" > "$work/rtl.log" 2>&1 || true
mapfile -t rtl_runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["plusargs"]))')
for entry in "${rtl_runs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$entry")
  judge rtl "$name" "$work/rtl/${name//[^A-Za-z0-9_.=,-]/_}.log"
done

# the synthesized netlist of the current sources and the final netlist, where the layout has
# resized the gates
if ! make -s --no-print-directory BUILD="$build" DESIGN_JSON="${DESIGN_JSON:-design.json}" synth-netlist > "$work/synth.log" 2>&1; then
  tail -n 20 "$work/synth.log"
  echo "$check: synthesis failed"
  finish 1
fi
need_file "$build/synth.v"
need_file "$build/final.v"
python3 tests/gatesim/cell_models.py --kit "$(flow_variable PLATFORM_DIR)/verilog/stdcell" \
  --out "$work/cells.v" "$build/synth.v" "$build/final.v"
for netlist in synth final; do
  {
    echo "$work/cells.v"
    echo "$build/$netlist.v"
    ls tests/models/fakeram_*.v
    bench_files
  } > "$work/$netlist.f"
done

# one simulator thread for each of the four runs
read -ra sim <<< "$(flow_variable SIM)"
netlist_runs=("+case=idle" "+case=compute_reset")
for netlist in synth final; do
  for entry in "${netlist_runs[@]}"; do
    # shellcheck disable=SC2086
    "${sim[@]}" --threads 1 --top prc_tb -nospecify -f "$work/$netlist.f" $entry \
      > "$work/${netlist}_${entry#+}.log" 2>&1 &
  done
done
wait
for netlist in synth final; do
  for entry in "${netlist_runs[@]}"; do
    judge "$netlist" "${entry#+}" "$work/${netlist}_${entry#+}.log"
  done
done

status=0
[ "$failed" -eq 0 ] || status=1
finish $status
