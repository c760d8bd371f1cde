#!/bin/bash
# usage: tests/scan_shift.sh [-o WORK_DIR] [-x CHAIN:POSITION] [BUILD_DIR]    (default build/prc)
set -euo pipefail

check=scan_shift
source "$(dirname "$0")/gatesim/common.sh"
cd "$root"

work=
fault=()
while getopts "o:x:h" option; do
  case $option in
    o) work=$OPTARG ;;
    x) fault=(--fault "$OPTARG") ;;
    *) echo "usage: tests/scan_shift.sh [-o WORK_DIR] [-x CHAIN:POSITION] [BUILD_DIR]" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
build=${1:-build/prc}
work=$(realpath -m "${work:-$build/checks/scan_shift}")
mkdir -p "$work"

netlist=$build/final.v
chain_file=$build/scan_chains.txt
need_file "$netlist"
need_file "$chain_file"

# chains traced in the netlist against the stitch record
status=0
python3 tests/scan/chains.py trace "$netlist" "$chain_file" "${fault[@]}" \
  --write "$work/netlist.v" --lengths "$work/lengths.txt" || status=1

# shift simulation with the kit's cell models under the netlist's flavour names
python3 tests/gatesim/cell_models.py --kit "$(flow_variable PLATFORM_DIR)/verilog/stdcell" \
  --out "$work/cells.v" "$work/netlist.v"
longest=$(awk '$2 > longest { longest = $2 } END { print longest }' "$work/lengths.txt")
read -ra sim <<< "$(flow_variable SIM)"
if ! "${sim[@]}" -nospecify --threads "$(flow_variable THREADS)" --top scan_shift_tb \
    "$work/cells.v" tests/models/fakeram_256x128.v tests/models/fakeram_256x64.v \
    "$work/netlist.v" tests/scan/scan_shift_tb.sv "+cycles=$((longest + 64))" > "$work/sim.log" 2>&1; then
  tail -n 20 "$work/sim.log"
  echo "$check: the simulation failed, see $work/sim.log"
  finish 1
fi
python3 tests/scan/chains.py check "$work/sim.log" "$work/lengths.txt" || status=1

finish $status
