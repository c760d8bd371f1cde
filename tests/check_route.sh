#!/bin/bash
# routed layout: router DRC, unrouted nets and slack in both modes, unless signoff/pending lists the miss
# usage: tests/check_route.sh [BUILD_DIR] [ROUTER_REPORT]    (default build/prc, its 5_eco_drc.rpt)
set -euo pipefail

check=check_route
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"
build=${1:-build/prc}
pending=signoff/pending
report=$build/final.rpt
shift_report=$build/final_shift.rpt
# the ECO stage routes the layout again, so its report is the one of the wires that ship
drc=${2:-$build/5_eco_drc.rpt}
failed=0

listed() {
  [ -f "$pending" ] && grep -qE "^prc:$1" "$pending"
}

for file in "$report" "$shift_report" "$drc" "$build/final.odb"; do
  [ -f "$file" ] || { echo "check_route: missing $file"; exit 1; }
done

# router violations of the last detailed route
markers=$(grep -c "violation type" "$drc" || true)
echo "router violations: $markers in $drc"
if [ "$markers" -gt 0 ] && ! listed routing; then
  echo "check_route: router violations not listed in $pending"
  failed=1
fi

# nets without wires in the final database
read -ra layout <<< "$(flow_variable LAYOUT)"
unrouted_log=$build/checks/unrouted.log
mkdir -p "$build/checks"
CHECK_DB=$build/final.odb "${layout[@]}" tests/layout/unrouted.tcl > "$unrouted_log" 2>&1 || true
unrouted=$(sed -n 's/^unrouted nets: \([0-9]*\).*/\1/p' "$unrouted_log")
if [ -z "$unrouted" ]; then
  tail -n 5 "$unrouted_log"
  echo "check_route: no count of unrouted nets from $build/final.odb"
  exit 1
fi
grep '^unrouted nets:' "$unrouted_log"
if [ "$unrouted" -gt 0 ] && ! listed routing; then
  echo "check_route: unrouted nets not listed in $pending"
  failed=1
fi

# a slack that is negative and not listed as pending
judge() {
  local mode=$1 value=$2
  if awk -v value="$value" 'BEGIN {exit !(value < 0)}' && ! listed slack; then
    echo "check_route: negative $mode slack not listed in $pending"
    failed=1
  fi
}

# setup and hold after extraction, functional mode
number='^-?[0-9]+(\.[0-9]+)?$'
setup=$(awk '/^wns max/ {print $3; exit}' "$report")
hold=$(awk '/^worst slack min/ {print $4; exit}' "$report")
if ! [[ $setup =~ $number && $hold =~ $number ]]; then
  echo "check_route: no slack in $report"
  exit 1
fi
echo "setup WNS: $setup ps, hold worst slack: $hold ps"
judge setup "$setup"
judge hold "$hold"

# the same in scan shift, from the shift report of the final stage
shift_setup=$(awk '/^worst slack max/ {print $4; exit}' "$shift_report")
shift_hold=$(awk '/^worst slack min/ {print $4; exit}' "$shift_report")
if ! [[ $shift_setup =~ $number && $shift_hold =~ $number ]]; then
  echo "check_route: no slack in $shift_report"
  exit 1
fi
echo "shift setup worst slack: $shift_setup ps, shift hold worst slack: $shift_hold ps"
judge "shift setup" "$shift_setup"
judge "shift hold" "$shift_hold"

exit $failed
