#!/usr/bin/env bash
# Workload at another scoreboard depth
#
# Run from the project's root:
#   scripts/workload_depth.sh DEPTH FETCH_NS [FETCH_NS ...]

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "Workload depth: FAIL, give a depth and at least one fetch time in ns"
  exit 1
fi
depth=$1
shift
if ! [[ $depth =~ ^[0-9]+$ ]] || [ "$depth" -lt 48 ] || [ "$depth" -gt 64 ]; then
  echo "Workload depth: FAIL, depth $depth is outside 48 to 64"
  exit 1
fi

work=build/workload_depth/$depth
rm -rf "$work"
mkdir -p "$work"

# Read the sources and the clock of the top
read -r -a sources < <(python3 -c 'import json; print(" ".join(json.load(open("designs/rpu_top.json"))["files"]))')
read -r -a bench < <(python3 -c 'import json; print(" ".join(json.load(open("designs/rpu_top.json"))["bench"]["files"]))')
period=$(python3 -c 'import json; print(json.load(open("designs/rpu_top.json"))["clocks"][0]["period_ns"])')

# Set the depth in copies of the two packages, so that the delivered sources stay as they are
set_depth() {
  local source=$1
  local name=$2
  local copy=$work/$(basename "$source")
  sed -E "s/^(  localparam int $name = )[0-9]+;/\\1$depth;/" "$source" > "$copy"
  if [ "$(grep -cE "^  localparam int $name = $depth;" "$copy")" -ne 1 ]; then
    echo "Workload depth: FAIL, no single line sets $name in $source"
    exit 1
  fi
  echo "Workload depth: $name = $depth in $copy"
}
set_depth rtl/rpu_pkg.sv SB_DEPTH
set_depth tb/rpu_ref_pkg.sv ENTRIES
for index in "${!sources[@]}"; do
  if [ "${sources[$index]}" = rtl/rpu_pkg.sv ]; then
    sources[$index]=$work/rpu_pkg.sv
  fi
done
for index in "${!bench[@]}"; do
  if [ "${bench[$index]}" = tb/rpu_ref_pkg.sv ]; then
    bench[$index]=$work/rpu_ref_pkg.sv
  fi
done

# Build the bench with Verilator
echo "Workload depth: building the bench at $depth entries"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -j 4 --Mdir "$work/obj" --top-module rpu_tb -o bench -O1 \
    rtl/models/fakeram7_64x28.sv rtl/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv \
    "${sources[@]}" "${bench[@]}" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "Workload depth: FAIL, the bench did not build at $depth entries ($work/build.log)"
  exit 1
fi

# Run the workload at each fetch time
failed=0
summary=()
for fetch in "$@"; do
  log=$work/workload_${fetch}ns.log
  echo "Workload depth: running $depth entries, fetch $fetch ns"
  "$work/obj/bench" +test=workload +fetch_ns="$fetch" +period_ns="$period" > "$log" 2>&1 || true
  grep -E "^rpu_tb: workload: [0-9]+ updates at|steady state|^FIGURE|^BENCH" "$log" || true
  figure=$(awk '/^FIGURE sector_cycles/ {print $3}' "$log")
  if grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log" && [ -n "$figure" ]; then
    summary+=("$depth entries, fetch $fetch ns: $figure cycles per sector")
  else
    summary+=("$depth entries, fetch $fetch ns: FAIL ($log)")
    failed=1
  fi
done

# Report every run
for line in "${summary[@]}"; do
  echo "Workload depth: $line"
done
if [ $failed -ne 0 ]; then
  echo "Workload depth: FAIL"
  exit 1
fi
echo "Workload depth: PASS"
