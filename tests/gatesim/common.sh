# shellcheck shell=bash
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
started=$(date +%s)

# a variable of the flow's make include, such as SIM or TIMER
flow_variable() {
  make -s --no-print-directory -C "$root" -f tools/tools.mk --eval 'print-%: ; @echo $($*)' "print-$1"
}

need_file() {
  if [ ! -s "$1" ]; then
    echo "$check: $1 is missing" >&2
    exit 1
  fi
}

finish() {
  local status=$1
  local verdict=PASS
  [ "$status" -eq 0 ] || verdict=FAIL
  echo "$check: $verdict in $(($(date +%s) - started)) s"
  exit "$status"
}
