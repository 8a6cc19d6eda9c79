#!/usr/bin/env bash
# Full sign-off of every level

set -u
cd "$(dirname "$0")/.."

threads=${NUM_THREADS:-8}
passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "=== $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Build every level to GDS, the partitions' views from their final databases
step "build" make --no-print-directory BLOCK=rpu_top VIEW_SOURCE=6_final NUM_THREADS=$threads gds

# Hand-off set of every level, from the final databases
step "handoff" make --no-print-directory handoff NUM_THREADS=$threads

# Sign-off of each level, partitions first, the top on the hand-off set's
# partition views and layouts
for level in rpu_scoreboard rpu_bank; do
  step "signoff $level" signoff run signoff/$level.toml -j $threads
done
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
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
