# Flat timing check with one bank's SPEF left out

# Run from the project's root:
#   tclsh tests/cases/flat_timing_skipped_spef.tcl
# FLAT_BUILD and FLAT_STAGE pass through to the check, and FLAT_OUTPUT names
# the folder of both runs.

set output_dir build/checks/flat_timing/skipped_spef
if {[info exists ::env(FLAT_OUTPUT)]} {
  set output_dir $::env(FLAT_OUTPUT)
}
set ::env(FLAT_MODES) func
set ::env(FLAT_CORNERS) slow
set ::env(FLAT_THREADS) 1

# Start both runs side by side: every SPEF read, and u_bank2's left out
puts "Check: flat timing with every SPEF read, and without the SPEF of u_bank2"
unset -nocomplain ::env(FLAT_SKIP_SPEF)
set ::env(FLAT_OUTPUT) $output_dir/all
set channel(complete) [open "|sta -no_splash -exit scripts/flat_timing.tcl 2>@1"]
set ::env(FLAT_SKIP_SPEF) u_bank2
set ::env(FLAT_OUTPUT) $output_dir/without_u_bank2
set channel(skipped) [open "|sta -no_splash -exit scripts/flat_timing.tcl 2>@1"]

# Collect their results
foreach run {complete skipped} {
  set output($run) [read $channel($run)]
  set status($run) [catch {close $channel($run)}]
  puts "Check: run $run, exit status $status($run)"
  puts [join [lsearch -all -inline -regexp [split $output($run) "\n"] {^(PASS|FAIL|Parasitics)}] "\n"]
}

# With every SPEF read each level must have no net without parasitics
set clean [regexp -all -line {^Parasitics func/slow \S+.*: 0 of \d+ nets without parasitics, 0 with loads missing} $output(complete)]

# Without u_bank2's SPEF its own nets, and the nets that enter it, must fail
# the check
set bank [regexp -line {^Parasitics func/slow u_bank2 \S+: [1-9]\d* of \d+ nets without parasitics} $output(skipped)]
set failed [regexp -line {^FAIL func/slow: \d+ nets without complete parasitics \(.*u_bank2 \d+} $output(skipped)]

if {$clean == 6 && $bank && $failed && $status(skipped) != 0} {
  puts "PASS flat_timing_skipped_spef: every level annotated with all SPEF read, and the check fails on u_bank2 without its SPEF"
} else {
  puts "FAIL flat_timing_skipped_spef: $clean of 6 levels annotated with all SPEF read; without u_bank2's SPEF: u_bank2 caught $bank, FAIL line $failed, exit status $status(skipped)"
  exit 1
}
