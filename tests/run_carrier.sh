#!/bin/bash
# usage: tests/run_carrier.sh [WORK_DIR]    (default build/carrier)
set -euo pipefail

check=run_carrier
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"
work=$(realpath -m "${1:-build/carrier}")
rm -rf "$work"
mkdir -p "$work/cases"

# lane time of the RTL as it stands
lanes=$(sed -n 's/^ *parameter int LANES = \([0-9][0-9]*\).*/\1/p' rtl/prc.sv)
if [ -z "$lanes" ]; then
  echo "$check: no LANES default found in rtl/prc.sv"
  finish 1
fi
lane_time=$((4 * ((16 + lanes - 1) / lanes)))

# the case, held to the issue rate of the interface document: its 12 data symbols of 273
# PRBs allocate every RE, each issued a lane time after the last, and its two empty symbols
# give zero REs, each issued three cycles after the previous RE. Its own limit, the slot
# budget of 705,000 cycles, leaves eight lanes half of it to spare.
if ! python3 tests/cases/gen_cases.py --out "$work/cases" slot273 > "$work/cases.log" 2>&1; then
  tail -n 5 "$work/cases.log"
  echo "$check: the case generator failed"
  finish 1
fi
events=$work/cases/slot273/events.txt
if [ ! -s "$events" ] || ! grep -q '^expect_cycles_per_re ' "$events"; then
  echo "$check: $events holds no expect_cycles_per_re"
  finish 1
fi
allocated=$((12 * 273 * 12))
zero=$((2 * 273 * 12))
limit=$(python3 -c "import math; print('%.2f' % (math.ceil(100 * ($allocated * $lane_time + $zero * 3) / ($allocated + $zero)) / 100))")
sed -i "s/^expect_cycles_per_re .*/expect_cycles_per_re $limit/" "$events"
echo "LANES = $lanes, limit $limit cycles per RE"

# one run at RTL with the clock of design.json
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/rtl.f"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
read -ra sim <<< "$(flow_variable SIM)"
log=$work/slot273.log
status=0
"${sim[@]}" --threads "$(flow_variable THREADS)" --top prc_tb -f "$work/rtl.f" tests/models/*.v \
  tb/prc_tb.sv "+case_dir=$work/cases/slot273" "+period_ns=$period_ns" > "$log" 2>&1 || status=1

# outcome, and the figure that a pass must carry
window=$(grep -m 1 '^window: ' "$log" || true)
figure=$(grep -m 1 '^FIGURE cycles_per_re ' "$log" || true)
[ -z "$window" ] || echo "slot273 $window"
[ -z "$figure" ] || echo "slot273 ${figure#FIGURE }      ($lanes lanes)"
if [ "$status" -ne 0 ] || [ "$(tail -n 1 "$log")" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
  grep -m 1 'BENCH FAIL' "$log" || tail -n 5 "$log"
  finish 1
fi
if [ -z "$figure" ]; then
  echo "$check: the run gave no cycles_per_re, see $log"
  finish 1
fi
echo "BENCH PASS"
finish 0
