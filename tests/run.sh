#!/usr/bin/env bash
# Project tests

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one test and count it
run_test() {
  local name=$1
  shift
  echo "--- $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    echo "--- $name: FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Place the bank, which the layout checks read
run_test "place rpu_bank" make --no-print-directory ci-place

# Reset X check on the RTL, and on a credit counter without reset
run_test "reset X on RTL" scripts/reset_xsim.sh rtl
run_test "reset X bad input" tclsh tests/cases/reset_xsim_unreset_credit.tcl

# Floorplan and scan targets of the placed bank, and a moved pin
run_test "targets rpu_bank" env BLOCK=rpu_bank DATABASE=build/rpu_bank/3_place.odb \
  openroad -exit -no_splash scripts/check_targets.tcl
run_test "targets bad input" openroad -exit -no_splash tests/cases/check_targets_moved_pin.tcl
run_test "targets pin on strap" openroad -exit -no_splash tests/cases/check_targets_pin_on_strap.tcl

# SLVT share of the placed bank, and of a bank swapped to SLVT
run_test "SLVT share rpu_bank" env DATABASES=build/rpu_bank/3_place.odb \
  openroad -exit -no_splash scripts/slvt_share.tcl
run_test "SLVT share bad input" openroad -exit -no_splash tests/cases/slvt_share_swapped.tcl

# Scan shift through every chain of the placed bank, and a chain that skips a flop
run_test "scan shift rpu_bank" scripts/scan_shift_sim.sh build/rpu_bank/3_place.odb
run_test "scan shift bad input" openroad -exit -no_splash tests/cases/scan_shift_sim_skipped_flop.tcl

# Partition view merge, on models that differ outside their checks
run_test "view merge bad input" tclsh tests/cases/merge_models_bad_model.tcl

# Cell growth count of the placed bank, and of a missing database
run_test "cell growth rpu_bank" env DATABASE=build/rpu_bank/3_place.odb \
  openroad -exit -no_splash scripts/cell_growth.tcl
run_test "cell growth bad input" bash -c '! env DATABASE=build/checks/missing.odb \
  openroad -exit -no_splash scripts/cell_growth.tcl'

if [ $failed -gt 0 ]; then
  echo "Failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
