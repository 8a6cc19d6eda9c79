# Flat timing check under a tight setup uncertainty

# Run from the project's root:
#   tclsh tests/cases/flat_timing_tight_uncertainty.tcl
# FLAT_STAGE, FLAT_BUILD and FLAT_ESTIMATE pass through to the check.

set ::env(FLAT_MODES) func
set ::env(FLAT_SDC) tests/cases/flat_timing_tight_uncertainty.sdc
set ::env(FLAT_OUTPUT) build/checks/flat_timing/tight_uncertainty

# Both corners must fail on setup
puts "Check: flat timing under tests/cases/flat_timing_tight_uncertainty.sdc"
set status [catch {exec sta -no_splash -exit scripts/flat_timing.tcl 2>@1} output]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|ESTIMATE|Note|Flat timing: \S+ )}] "\n"]
set failed [regexp -all -line {^FAIL func/(slow|fast): setup WNS -} $output]

if {$failed == 2 && $status != 0} {
  puts "PASS flat_timing_tight_uncertainty: the check fails on setup at both corners"
} else {
  puts "FAIL flat_timing_tight_uncertainty: $failed of 2 corners failed on setup, exit status $status"
  exit 1
}
