#!/bin/bash
# usage: tests/run_lanes.sh [WORK_DIR]    (default build/lanes)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=$(realpath -m "${1:-build/lanes}")
status=0

for lanes in 4 6; do
  folder=$work/lanes$lanes
  rm -rf "$folder"
  mkdir -p "$folder/rtl" "$folder/cases"

  # rtl copy with the lane count as default
  cp rtl/*.sv "$folder/rtl/"
  for file in prc.sv prc_precoder.sv; do
    sed -i "s/parameter int LANES = 8\b/parameter int LANES = $lanes/" "$folder/rtl/$file"
    if ! grep -q "parameter int LANES = $lanes" "$folder/rtl/$file"; then
      echo "run_lanes: no LANES default found in rtl/$file" >&2
      exit 1
    fi
  done
  ls "$folder"/rtl/*.sv tb/*.sv > "$folder/files.f"

  # cases
  lane_time=$((4 * ((16 + lanes - 1) / lanes)))
  cp -r tests/cases/sustained "$folder/cases/"
  sed -i "s/^expect_cycles_per_re .*/expect_cycles_per_re $lane_time.00/" "$folder/cases/sustained/events.txt"
  runs=("+case_dir=$folder/cases/sustained")
  if [ "$lanes" -eq 4 ]; then
    python3 tests/cases/gen_cases.py --out "$folder/cases" slot273
    runs+=("+case_dir=$folder/cases/slot273")
  fi

  echo "LANES = $lanes"
  tests/run_bench.sh -o "$folder/build" -f "$folder/files.f" "${runs[@]}" || status=1
  grep -H "FIGURE cycles_per_re" "$folder"/build/case_dir=*.log | sed 's|.*_cases_\(.*\)\.log:FIGURE|\1|' || status=1
done

exit $status
