#!/bin/bash
# usage: tests/layout_figures.sh [-o WORK_DIR] [BUILD_DIR]    (default build/prc)
set -euo pipefail

check=layout_figures
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

slvt_limit_pct=25

work=
while getopts "o:h" option; do
  case $option in
    o) work=$OPTARG ;;
    *) echo "usage: tests/layout_figures.sh [-o WORK_DIR] [BUILD_DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=$(realpath "${1:-build/prc}")
work=$(realpath -m "${work:-$build/checks/layout_figures}")
mkdir -p "$work"
need_file "$build/final.odb"
need_file "$build/final.spef"

# figures of the final database at both corners
read -ra timer <<< "$(flow_variable TIMER)"
if ! BUILD=$build THREADS=$(flow_variable THREADS) PLATFORM_DIR=$(flow_variable PLATFORM_DIR) \
    SDC_FUNC=$(flow_variable SDC_FUNC) FLOW_SETUP=flow/setup.tcl \
    "${timer[@]}" tests/layout/figures.tcl > "$work/figures.log" 2>&1; then
  tail -n 20 "$work/figures.log"
  echo "$check: the timing session failed, see $work/figures.log"
  finish 1
fi
grep '^FIGURE ' "$work/figures.log" > "$work/figures.txt"

# latency from every bench run that measures it
python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))' > "$work/rtl.f"
bench=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"][0])')
read -ra sim <<< "$(flow_variable SIM)"
runs=$(grep -l '^latency' tests/cases/*/events.txt | xargs -n 1 dirname | xargs -n 1 basename)
if [ -z "$runs" ]; then
  echo "$check: no case measures the latency"
  finish 1
fi
for run in $runs; do
  log=$work/latency_$run.log
  "${sim[@]}" --threads "$(flow_variable THREADS)" --top prc_tb -f "$work/rtl.f" tests/models/*.v \
    "$bench" "+case=$run" > "$log" 2>&1 || true
  cycles=$(sed -n 's/^FIGURE latency_cycles //p' "$log" | head -n 1)
  if ! grep -q '^BENCH PASS' "$log" || [ -z "$cycles" ]; then
    echo "$check: the run $run gave no latency, see $log"
    finish 1
  fi
  echo "FIGURE latency_cycles $cycles" >> "$work/figures.txt"
done
cat "$work/figures.txt"

status=0
slvt_pct=$(sed -n 's/^FIGURE slvt_share_pct //p' "$work/figures.txt")
if python3 -c "import sys; sys.exit(0 if $slvt_pct <= $slvt_limit_pct else 1)"; then
  echo "pass SLVT share $slvt_pct % (limit $slvt_limit_pct %)"
else
  echo "FAIL SLVT share $slvt_pct % (limit $slvt_limit_pct %)"
  status=1
fi
finish $status
