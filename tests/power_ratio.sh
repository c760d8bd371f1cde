#!/bin/bash
# usage: tests/power_ratio.sh [-o WORK_DIR] [BUILD_DIR]    (default build/prc)
set -euo pipefail

check=power_ratio
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

work=
while getopts "o:h" option; do
  case $option in
    o) work=$OPTARG ;;
    *) echo "usage: tests/power_ratio.sh [-o WORK_DIR] [BUILD_DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=$(realpath "${1:-build/prc}")
work=$(realpath -m "${work:-$build/checks/power_ratio}")
mkdir -p "$work"

netlist=$build/final.v
need_file "$netlist"
need_file "$build/final.odb"
need_file "$build/final.spef"

python3 -c 'import json, os; print("\n".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))' > "$work/rtl.f"
bench=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"][0])')
period=+period_ns=$(python3 -c 'import json, os; print(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["clocks"][0]["period_ns"])')
python3 tests/gatesim/cell_models.py --kit "$(flow_variable PLATFORM_DIR)/verilog/stdcell" \
  --out "$work/cells.v" "$netlist"
read -ra sim <<< "$(flow_variable SIM)"
threads=$(flow_variable THREADS)

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | head -n 1
}

# the window of each workload, from a run of the RTL
declare -A start_ns end_ns
for workload in idle partial sustained; do
  log=$work/${workload}_rtl.log
  "${sim[@]}" --threads "$threads" --top prc_tb -f "$work/rtl.f" tests/models/*.v "$bench" \
    "+case=$workload" "$period" > "$log" 2>&1 || true
  if ! grep -q '^BENCH PASS' "$log"; then
    tail -n 5 "$log"
    echo "$check: the RTL run of $workload failed"
    finish 1
  fi
  start_ns[$workload]=$(figure window_start_ns "$log")
  end_ns[$workload]=$(figure window_end_ns "$log")
done

# activity over the window from the routed netlist, which stops 1 ps after it. recording
# activity slows the simulator about thirtyfold, so the three runs go side by side on one
# thread each
pids=()
for workload in idle partial sustained; do
  start_ps=$(python3 -c "print(round(${start_ns[$workload]} * 1000))")
  stop_ns=$(python3 -c "print(${end_ns[$workload]} + 0.001)")
  "${sim[@]}" -nospecify --threads 1 --top power_top \
    "$work/cells.v" "$netlist" tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
    "$bench" tests/power/power_top.sv "+case=$workload" "$period" "+stop_ns=$stop_ns" \
    --activity "$work/$workload.saif" --activity-from "$start_ps" --activity-scope power_top.bench.dut \
    > "$work/${workload}_netlist.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

activity=()
for workload in idle partial sustained; do
  log=$work/${workload}_netlist.log
  if grep -q 'BENCH FAIL' "$log" || [ "$(figure window_start_ns "$log")" != "${start_ns[$workload]}" ] \
      || [ "$(figure window_end_ns "$log")" != "${end_ns[$workload]}" ] || [ ! -s "$work/$workload.saif" ]; then
    grep -m 1 'BENCH FAIL' "$log" || true
    echo "$check: the netlist run of $workload missed the window of the RTL (${start_ns[$workload]} to ${end_ns[$workload]} ns)"
    finish 1
  fi
  echo "$workload: window ${start_ns[$workload]} to ${end_ns[$workload]} ns"
  python3 tests/power/pin_activity.py --netlist "$netlist" --scope power_top/bench/dut \
    "$work/$workload.saif" "$work/${workload}_pins.saif"
  activity+=("$workload" "$work/${workload}_pins.saif")
done

# power at the typical corner with the extracted parasitics
read -ra timer <<< "$(flow_variable TIMER)"
if ! PLATFORM_DIR=$(flow_variable PLATFORM_DIR) SDC_FUNC=$(flow_variable SDC_FUNC) \
    POWER_DB=$build/final.odb POWER_SPEF=$build/final.spef POWER_SCOPE=power_top/bench/dut \
    POWER_ACTIVITY="${activity[*]}" "${timer[@]}" tests/power/power.tcl > "$work/power.log" 2>&1; then
  tail -n 20 "$work/power.log"
  echo "$check: the power session failed, see $work/power.log"
  finish 1
fi

status=0
python3 tests/power/ratios.py "$work/power.log" || status=1
finish $status
