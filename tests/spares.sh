#!/bin/bash
# usage: tests/spares.sh [-o WORK_DIR] [-d DATABASE] [-p] BUILD_DIR [USED_LIST]    (DESIGN_SETTINGS names the settings)
set -euo pipefail

check=spares
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

usage() {
  echo "usage: tests/spares.sh [-o WORK_DIR] [-d DATABASE] [-p] BUILD_DIR [USED_LIST]" >&2
  exit 2
}

work=
database=
before_tree=0
while getopts "o:d:ph" option; do
  case $option in
    o) work=$OPTARG ;;
    d) database=$OPTARG ;;
    # a placed database, whose spare flops still hang from the clock ports
    p) before_tree=1 ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] && [ $# -le 2 ] || usage
build=$(realpath "$1")
used=
if [ $# -eq 2 ]; then
  used=$(realpath -m "$2")
fi
database=$(realpath -m "${database:-$build/final.odb}")
work=$(realpath -m "${work:-$build/checks/spares}")
rm -rf "$work"
mkdir -p "$work"
need_file "$database"
if [ -z "${DESIGN_SETTINGS:-}" ]; then
  echo "$check: DESIGN_SETTINGS names no settings file" >&2
  exit 1
fi

read -ra layout <<< "$(flow_variable LAYOUT)"
status=0
BUILD=$build CHECK_DB=$database SPARE_USED=$used SPARE_BEFORE_TREE=$before_tree \
  "${layout[@]}" tests/spares/check_spares.tcl > "$work/check_spares.log" 2>&1 || status=1
grep -E '^(pass|FAIL) ' "$work/check_spares.log" || true
grep '^FIGURE ' "$work/check_spares.log" > "$work/figures.txt" || true
cat "$work/figures.txt"
summary=$(grep '^check_spares: ' "$work/check_spares.log" || true)
if [ -z "$summary" ]; then
  tail -n 20 "$work/check_spares.log"
  echo "$check: the layout session stopped, see $work/check_spares.log"
  status=1
else
  echo "$summary"
fi
finish $status
