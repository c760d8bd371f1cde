#!/bin/bash
# usage: tests/power/reports.sh [BUILD_DIR] [OUT_DIR] [WORK_DIR]
#   (default build/prc, BUILD_DIR/handoff, BUILD_DIR/checks/power_ratio)
set -euo pipefail

check=power_reports
source "$(dirname "$0")/../gatesim/common.sh"
cd "$root"

build=$(realpath "${1:-build/prc}")
out=$(realpath -m "${2:-$build/handoff}")
work=$(realpath -m "${3:-$build/checks/power_ratio}")

need_file "$build/final.v"
need_file "$build/final.odb"
need_file "$build/final.spef"

# the power ratio check leaves the activity of each window and one power session over all
# three in its work folder. they are reused while they are newer than the layout
current() {
  local file layout
  for file in "$work/power.log" "$work"/{idle,partial,sustained}_{netlist.log,pins.saif}; do
    for layout in "$build"/final.{v,odb,spef}; do
      [ -s "$file" ] && [ "$file" -nt "$layout" ] || return 1
    done
  done
}

if current; then
  echo "$check: reusing the activity and power session in $work"
else
  echo "$check: no current activity in $work, running tests/power_ratio.sh"
  tests/power_ratio.sh -o "$work" "$build" || true
  if ! current; then
    echo "$check: tests/power_ratio.sh left no current activity or power session in $work"
    finish 1
  fi
fi

status=0
python3 tests/power/reports.py --build "$build" --work "$work" --out "$out" \
  --limits "${POWER_LIMITS:-signoff/prc.limits.toml}" || status=1
finish $status
