#!/bin/bash
# usage: tests/faults/layout_edit.sh SCRIPT    (a database edit, from the project root)
set -euo pipefail

source "$(dirname "$0")/../gatesim/common.sh"
cd "$root"

read -ra layout <<< "$(flow_variable LAYOUT)"
"${layout[@]}" "$1"
