#!/bin/bash
# routed layout: router DRC, unrouted nets and slack, unless signoff/pending lists the miss
# usage: tests/check_route.sh [BUILD_DIR] [ROUTER_REPORT]    (default build/prc, its 4_route_drc.rpt)
set -euo pipefail

check=check_route
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"
build=${1:-build/prc}
pending=signoff/pending
report=$build/final.rpt
drc=${2:-$build/4_route_drc.rpt}
failed=0

listed() {
  [ -f "$pending" ] && grep -qE "^prc:$1" "$pending"
}

for file in "$report" "$drc" "$build/final.odb"; do
  [ -f "$file" ] || { echo "check_route: missing $file"; exit 1; }
done

# router violations
markers=$(grep -c "violation type" "$drc" || true)
echo "router violations: $markers"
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

# setup and hold after extraction
setup=$(awk '/^wns max/ {print $3; exit}' "$report")
hold=$(awk '/^worst slack min/ {print $4; exit}' "$report")
if [ -z "$setup" ] || [ -z "$hold" ]; then
  echo "check_route: no slack in $report"
  exit 1
fi
echo "setup WNS: $setup ps, hold worst slack: $hold ps"
if awk -v value="$setup" 'BEGIN {exit !(value < 0)}' && ! listed slack; then
  echo "check_route: negative setup slack not listed in $pending"
  failed=1
fi
if awk -v value="$hold" 'BEGIN {exit !(value < 0)}' && ! listed slack; then
  echo "check_route: negative hold slack not listed in $pending"
  failed=1
fi

exit $failed
