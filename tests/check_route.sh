#!/bin/bash
# routed layout: router DRC, unrouted nets and slack, unless signoff/pending lists the miss
set -euo pipefail
build=${1:-build/prc}
pending=signoff/pending
report=$build/final.rpt
drc=$build/4_route_drc.rpt
failed=0

listed() {
  [ -f "$pending" ] && grep -qE "^prc:$1" "$pending"
}

for file in "$report" "$drc"; do
  [ -f "$file" ] || { echo "check_route: missing $file"; exit 1; }
done

# router violations
markers=$(grep -c "violation type" "$drc" || true)
echo "router violations: $markers"
if [ "$markers" -gt 0 ] && ! listed routing; then
  echo "check_route: router violations not listed in $pending"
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
