#!/bin/bash
# usage: tests/faults/layout_edit.sh SCRIPT [BUILD_DIR]    (a database edit, from the project root)
set -euo pipefail

source "$(dirname "$0")/../gatesim/common.sh"
cd "$root"

read -ra layout <<< "$(flow_variable LAYOUT)"
if [ $# -gt 1 ]; then
  export FAULT_BUILD=$2
fi
"${layout[@]}" "$1"
