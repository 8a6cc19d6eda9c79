#!/usr/bin/env bash
# Full sign-off of every level

set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-14}
passed=0
failed=0
failures=()
logs=build/signoff_all
mkdir -p $logs

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name at $(date -u +%H:%M:%S)"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Count a step that ran in the background from its exit status
collect() {
  local name=$1
  local pid=$2
  echo "=== $name, from $logs/${name// /_}.log"
  if wait "$pid"; then
    tail -n 3 "$logs/${name// /_}.log"
    passed=$((passed + 1))
  else
    tail -n 20 "$logs/${name// /_}.log"
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Unpack the kit and floorplan the bank once, since the scoreboard takes
# its outline from the bank's floorplan, then build both partitions side by
# side to GDS, with their views from the final databases. Each stage runs
# at its level's own thread count (flow_threads in its settings).
step "kit" make --no-print-directory build/kit/unpacked
step "floorplan rpu_bank" make --no-print-directory BLOCK=rpu_bank floorplan
partition_pids=()
for level in rpu_bank rpu_scoreboard; do
  make --no-print-directory BLOCK=$level VIEW_SOURCE=6_final PARTITION_BUILDS=no views gds \
    > $logs/build_$level.log 2>&1 &
  partition_pids+=($!)
done
collect "build rpu_bank" ${partition_pids[0]}
collect "build rpu_scoreboard" ${partition_pids[1]}

# Sign-off of the partitions in the background, 2 threads each, while the
# top builds on its own 10
signoff_pids=()
for level in rpu_scoreboard rpu_bank; do
  signoff run signoff/$level.toml -j 2 > "$logs/signoff_$level.log" 2>&1 &
  signoff_pids+=($!)
done

# The top to GDS on the partitions just built
step "build rpu_top" make --no-print-directory BLOCK=rpu_top VIEW_SOURCE=6_final PARTITION_BUILDS=no gds

# Hand-off set of every level, from the final databases
step "handoff" make --no-print-directory handoff

# Sign-off of the top on the hand-off set's partition views and layouts
collect "signoff rpu_scoreboard" ${signoff_pids[0]}
collect "signoff rpu_bank" ${signoff_pids[1]}
step "signoff rpu_top" signoff run signoff/rpu_top.toml -j $threads -D views=build/handoff -D partitions=build/handoff

# Final utilization of each partition
step "utilization rpu_bank" env DATABASE=build/rpu_bank/6_final.odb TARGET=53 \
  openroad -exit -no_splash scripts/utilization.tcl
step "utilization rpu_scoreboard" env DATABASE=build/rpu_scoreboard/6_final.odb TARGET=52 \
  openroad -exit -no_splash scripts/utilization.tcl

# Scan shift through every chain of each final netlist, and of the whole engine
step "scan shift rpu_scoreboard" scripts/scan_shift_sim.sh build/rpu_scoreboard/6_final.odb
step "scan shift rpu_bank" scripts/scan_shift_sim.sh build/rpu_bank/6_final.odb
step "scan shift rpu_top" scripts/scan_shift_sim.sh build/rpu_top/6_final.odb \
  build/rpu_bank/6_final.odb build/rpu_scoreboard/6_final.odb

# Four-state reset on the RTL and on the final netlists
step "reset X on RTL" scripts/reset_xsim.sh rtl
step "reset X on netlists" scripts/reset_xsim.sh netlist build/rpu_top/6_final.v \
  build/rpu_bank/6_final.v build/rpu_scoreboard/6_final.v

# Flat timing across both levels with each level's parasitics
step "flat timing" env FLAT_THREADS=$threads sta -no_splash -exit scripts/flat_timing.tcl

# SLVT share and plain channels
step "SLVT share" openroad -exit -no_splash scripts/slvt_share.tcl
step "channel width" env DATABASE=build/rpu_top/6_final.odb openroad -exit -no_splash scripts/channel_width.tcl

if [ $failed -gt 0 ]; then
  echo "Failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed at $(date -u +%H:%M:%S)"
[ $failed -eq 0 ]
