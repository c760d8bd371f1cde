#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
file_lists=()
while getopts "o:f:h" option; do
  case $option in
    o) build=$OPTARG ;;
    f) file_lists+=("$(realpath "$OPTARG")") ;;
    *) echo "usage: tests/run_bench.sh [-o BUILD_DIR] [-f FILE_LIST]... [RUN | \"+PLUSARGS\"]..." >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$build"
build=$(realpath "$build")
cd "$root"

# design description
bench_top=prc_tb
period_ns=0.709
timescale=1ns/1ps
sources=()
options=()
plusargs=()
design_json=${DESIGN_JSON:-design.json}
if [ -f "$design_json" ]; then
  read_design() {
    python3 -c 'import json, sys
design = json.load(open(sys.argv[2]))
bench = design.get("bench") or {}
key = sys.argv[1]
if key == "top":
    print(bench.get("top") or "prc_tb")
elif key == "period":
    clocks = design.get("clocks") or [{}]
    print(clocks[0].get("period_ns") or 0.709)
elif key == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif key == "files":
    for name in (design.get("files") or []) + (bench.get("files") or []):
        print(name)
elif key == "options":
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        print("-I" + folder)
    for table in (design.get("defines"), bench.get("defines")):
        if isinstance(table, dict):
            for name, value in table.items():
                print("-D%s=%s" % (name, value) if value is not None else "-D" + name)
        elif isinstance(table, list):
            for name in table:
                print("-D" + name)
elif key == "plusargs":
    for entry in bench.get("plusargs") or []:
        print(entry)
' "$1" "$design_json"
  }
  bench_top=$(read_design top)
  period_ns=$(read_design period)
  timescale=$(read_design timescale)
  if [ ${#file_lists[@]} -eq 0 ]; then
    mapfile -t sources < <(read_design files)
    mapfile -t options < <(read_design options)
  fi
  mapfile -t plusargs < <(read_design plusargs)
elif [ ${#file_lists[@]} -eq 0 ]; then
  echo "run_bench: no design.json, so give the file lists with -f" >&2
  exit 2
fi
for list in "${file_lists[@]}"; do
  options+=(-f "$list")
done

# simulation models of the macros and the clock gate, unless the lists bring their own
listed=$(printf '%s\n' "${sources[@]}" && for list in "${file_lists[@]}"; do cat "$list"; done)
for model in tests/models/*.v; do
  if ! grep -q "$(basename "$model")" <<< "$listed"; then
    sources+=("$model")
  fi
done

# build
echo "building $bench_top in $build"
if ! verilator --binary --timing -Wno-fatal --timescale "$timescale" -j 4 \
    --top-module "$bench_top" -Mdir "$build" -o "$bench_top" \
    "${options[@]}" "${sources[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "run_bench: the build failed, see $build/build.log"
  exit 1
fi

# runs
if [ $# -gt 0 ]; then
  plusargs=()
  for run in "$@"; do
    case $run in
      +*) plusargs+=("$run") ;;
      *) plusargs+=("+case=$run") ;;
    esac
  done
elif [ ${#plusargs[@]} -eq 0 ]; then
  for folder in tests/cases/*/; do
    [ -f "$folder/events.txt" ] && plusargs+=("+case=$(basename "$folder")")
  done
fi
if [ ${#plusargs[@]} -eq 0 ]; then
  echo "run_bench: no runs"
  exit 1
fi

failed=0
total_start=$(date +%s%N)
for entry in "${plusargs[@]}"; do
  name=$(sed 's/^+//; s/ +/,/g' <<< "$entry")
  log="$build/${name//[^A-Za-z0-9_.=,-]/_}.log"
  start=$(date +%s%N)
  status=0
  # shellcheck disable=SC2086
  "$build/$bench_top" $entry "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  # verilator adds its own summary lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  shown=$(grep -m 1 'BENCH FAIL' "$log" || echo "$last")
  printf '%-4s %-40s %4d.%01d s  %s\n' "$verdict" "$name" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) "$shown"
done
milliseconds=$((($(date +%s%N) - total_start) / 1000000))
printf '%d runs, %d failed, %d.%01d s in all\n' "${#plusargs[@]}" "$failed" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
[ "$failed" -eq 0 ]
