# Clock slew check under a tight limit

# Run from the project's root:
#   tclsh tests/cases/clock_slew_tight_limit.tcl
# STAGE picks the bank's database (build/rpu_bank/STAGE.odb), 3_place unless set.

set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set ::env(CLOCK_SLEW_LEVELS) rpu_bank
set ::env(CLOCK_SLEW_MODES) func
set ::env(CLOCK_SLEW_STAGE) $stage
set ::env(CLOCK_SLEW_ESTIMATE) 1
set ::env(CLOCK_SLEW_SDC) tests/cases/clock_slew_tight_limit.sdc

# Every corner must fail on the 5 ps limit
puts "Check: clock slew of build/rpu_bank/$stage.odb under tests/cases/clock_slew_tight_limit.sdc"
set status [catch {exec openroad -exit -no_splash scripts/clock_slew.tcl 2>@1} output]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|N/A|ESTIMATE|Clock slew: \S+ )}] "\n"]
set failed [regexp -all -line {^FAIL rpu_bank/func/\w+: \d+ of \d+ clock pins over 5.0 ps} $output]

if {$failed == 3 && $status != 0} {
  puts "PASS clock_slew_tight_limit: the check fails at every corner on a 5 ps clock slew limit"
} else {
  puts "FAIL clock_slew_tight_limit: $failed of 3 corners failed on the limit, exit status $status"
  exit 1
}
