#!/bin/bash
# deliberate test bug: rewrites the hand-off's fast view in a session that holds both corners
# usage: tests/faults/views_both_corners.sh [BUILD_DIR]    (default build/prc, after make handoff)
set -euo pipefail

check=views_both_corners
source "$(dirname "$0")/../gatesim/common.sh"
cd "$root"

build=${1:-build/prc}
need_file "$build/handoff/prc_fast.lib"
need_file "$build/final.odb"
need_file "$build/constraints_func.sdc"

read -ra timer <<< "$(flow_variable TIMER)"
BUILD=$build THREADS=$(flow_variable THREADS) PLATFORM_DIR=$(flow_variable PLATFORM_DIR) \
  "${timer[@]}" tests/faults/views_both_corners.tcl
