#!/bin/bash
# usage: tests/four_state.sh [-o WORK_DIR] [-x OUTPUT] [-d DESIGN_JSON] [-n NETLIST] [BUILD_DIR]    (default build/prc)
set -euo pipefail

check=four_state
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

usage="usage: tests/four_state.sh [-o WORK_DIR] [-x OUTPUT] [-d DESIGN_JSON] [-n NETLIST] [BUILD_DIR]"
work=
forced=()
design=design.json
netlist=
while getopts "o:x:d:n:h" option; do
  case $option in
    o) work=$OPTARG ;;
    x) forced=("+unknown=$OPTARG") ;;
    d) design=$OPTARG ;;
    n) netlist=$OPTARG ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=${1:-build/prc}
work=$(realpath -m "${work:-$build/checks/four_state}")
mkdir -p "$work"
need_file "$design"

# the netlist of the current sources, synthesized again only when they have changed, unless
# one is given
if [ -z "$netlist" ]; then
  if ! make -s --no-print-directory BUILD="$build" DESIGN_JSON="$design" synth-netlist > "$work/synth.log" 2>&1; then
    tail -n 20 "$work/synth.log"
    echo "$check: synthesis failed"
    finish 1
  fi
  netlist=$build/synth.v
fi
need_file "$netlist"

# design files, bench files and runs of the design description
read_design() {
  python3 -c 'import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
lists = {"files": design.get("files"), "bench": bench.get("files"), "runs": bench.get("plusargs")}
print("\n".join(lists[sys.argv[2]] or []))' "$design" "$1"
}
read_design files > "$work/rtl.f"
mapfile -t bench_files < <(read_design bench)
python3 tests/gatesim/cell_models.py --kit "$(flow_variable PLATFORM_DIR)/verilog/stdcell" \
  --out "$work/cells.v" "$netlist"
ls tests/models/*.v "${bench_files[@]}" tests/four_state/four_state_top.sv > "$work/bench.f"
{
  echo "$work/cells.v"
  echo "$netlist"
  ls tests/models/fakeram_*.v "${bench_files[@]}" tests/four_state/four_state_top.sv
} > "$work/netlist.f"

# every bench run on the RTL, and the runs with resets and stalls on the netlist
mapfile -t rtl_runs < <(read_design runs)
netlist_runs=("+case=compute_reset" "+case=ring_reset" "+case=backpressure" "+case=idle")

# scan_out is checked only where the netlist ties it low, since a stitched chain drives it
# from a data flop. chains read scan_in, which the RTL leaves unread
netlist_options=(-nospecify)
if grep -q 'scan_in\[' "$netlist"; then
  netlist_options+=(+scan_chains)
fi

read -ra sim <<< "$(flow_variable SIM)"
threads=$(flow_variable THREADS)
failed=0
run() {
  local kind=$1 entry=$2
  shift 2
  local name=${entry#+}
  local log="$work/${kind}_${name//[^A-Za-z0-9_.=-]/_}.log"
  local status=0
  # shellcheck disable=SC2086
  "${sim[@]}" --threads "$threads" --top four_state_top "$@" $entry "${forced[@]}" > "$log" 2>&1 || status=$?
  local summary
  summary=$(grep -m 1 '^FOUR_STATE samples' "$log" || echo "no summary")
  summary="$summary, $(grep -m 1 '^FOUR_STATE status reads' "$log" | sed 's/^FOUR_STATE //' || echo "no status count")"
  local verdict=pass
  if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^FOUR_STATE samples [0-9]* unknown 0$' "$log"; then
    verdict=FAIL
    failed=$((failed + 1))
    summary="$summary; $(grep -m 1 '^FOUR_STATE first' "$log" || grep -m 1 'BENCH FAIL' "$log" || tail -n 1 "$log")"
  fi
  printf '%-4s %-8s %-22s %s\n' "$verdict" "$kind" "$name" "${summary#FOUR_STATE }"
}

echo "$check: $design, netlist $netlist"
for entry in "${rtl_runs[@]}"; do
  run rtl "$entry" -f "$work/rtl.f" -f "$work/bench.f"
done
for entry in "${netlist_runs[@]}"; do
  run netlist "$entry" "${netlist_options[@]}" -f "$work/netlist.f"
done

status=0
[ "$failed" -eq 0 ] || status=1
finish $status
