#!/bin/bash
# usage: tests/abstract/check.sh [-o WORK_DIR] [BUILD_DIR]    (default build/prc, after make handoff)
set -euo pipefail

check=abstract_check
source "$(dirname "$0")/../gatesim/common.sh"
cd "$root"

work=
while getopts "o:h" option; do
  case $option in
    o) work=$OPTARG ;;
    *) echo "usage: tests/abstract/check.sh [-o WORK_DIR] [BUILD_DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=${1:-build/prc}
views=$build/handoff
work=$(realpath -m "${work:-$build/checks/abstract}")
mkdir -p "$work"
rm -f "$work"/ports.tsv "$work"/*.sdc "$work"/*.log "$work"/comparison.*

for file in "$views/prc.lef" "$views/prc_slow.lib" "$views/prc_fast.lib" "$views/prc_func.sdc" \
    "$build/final.v" "$build/final.def" "$build/final.odb" "$build/final.spef"; do
  need_file "$file"
done
platform=$(flow_variable PLATFORM_DIR)
sdc=$views/prc_func.sdc
threads=$(flow_variable THREADS)
read -ra timer <<< "$(flow_variable TIMER)"
liberty=("$views/prc_slow.lib" "$views/prc_fast.lib")

# abstract, pin plan and arcs; writes the sessions' netlist, constraints and port list
status=0
python3 tests/abstract/views.py prepare --work "$work" --sdc "$sdc" --liberty "${liberty[@]}" \
  --netlist "$build/final.v" --lef "$views/prc.lef" --def "$build/final.def" \
  --interface doc/interface.rst --floorplan flow/floorplan.tcl \
  --targets tests/floorplan/targets.tcl --part "${FLOORPLAN_PART:-wide}" \
  --tracks "$platform/openRoad/make_tracks.tcl" || status=1
need_file "$work/ports.tsv"

# the block's own timing of the port paths, one corner a session
for corner in slow fast; do
  if ! BUILD=$build THREADS=$threads PLATFORM_DIR=$platform SDC_FUNC=$sdc FLOW_SETUP=flow/setup.tcl \
      VIEW_CORNER=$corner ABSTRACT_WORK=$work "${timer[@]}" tests/abstract/block.tcl \
      > "$work/block_$corner.log" 2>&1; then
    tail -n 20 "$work/block_$corner.log"
    echo "$check: the block's $corner timing session failed, see $work/block_$corner.log"
    finish 1
  fi
done

# the views placed twice in an empty top, with its grid, and timed there; the part's settings say
# whether the two stand side by side or one above the other
settings=${DESIGN_SETTINGS:-settings/prc.tcl}
pair=$(sed -n 's/^set abstract_pair \(\w*\)$/\1/p' "$settings")
if ! PLATFORM_DIR=$platform ABSTRACT_WORK=$work ABSTRACT_VIEWS=$views ABSTRACT_PAIR=${pair:-beside} \
    "${timer[@]}" tests/abstract/top.tcl > "$work/top.log" 2>&1; then
  tail -n 20 "$work/top.log"
  echo "$check: the top session failed, see $work/top.log"
  finish 1
fi

python3 tests/abstract/views.py compare --work "$work" --sdc "$sdc" --liberty "${liberty[@]}" \
  --block "$work/block_slow.log" "$work/block_fast.log" --top "$work/top.log" || status=1
cat "$work/comparison.txt"
finish $status
