# Flat timing check with a port budget that the top cannot meet

# Run from the project's root:
#   tclsh tests/cases/flat_timing_tight_port.tcl
# FLAT_STAGE and FLAT_BUILD pass through to the check.

set ::env(FLAT_MODES) func
set ::env(FLAT_CORNERS) slow
set ::env(FLAT_SDC) tests/cases/flat_timing_tight_port.sdc
set ::env(FLAT_OUTPUT) build/checks/flat_timing/tight_port

# The check must take the port budgets from a register of the top, and fail
# on setup from the parity port
puts "Check: flat timing under tests/cases/flat_timing_tight_port.sdc"
set status [catch {exec sta -no_splash -exit scripts/flat_timing.tcl 2>@1} output]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Failing setup|Flat timing: )}] "\n"]
set log [file join $::env(FLAT_OUTPUT) func_slow.log]
set handle [open $log]
set session [read $handle]
close $handle
set reference [regexp -line {^Flat timing: port reference [^/ ]+/CLK, mean arrival at the top's} $session]
set failed [regexp -line {^FAIL func/slow: setup WNS -} $output]
set port [regexp -line {^Failing setup func/slow: rpu_top(?: > \S+)*, \d+ endpoints?, worst -[0-9.]+ ps from par_} $output]

if {$reference && $failed && $port && $status != 0} {
  puts "PASS flat_timing_tight_port: the ports count from a register of the top, and the check fails on setup from the parity port"
} else {
  puts "FAIL flat_timing_tight_port: reference line $reference, setup failure $failed, from the parity port $port, exit status $status"
  exit 1
}
