# Scan shift simulation on a chain that skips a flop

# Run from the project's root:
#   openroad -exit -no_splash tests/cases/scan_shift_sim_skipped_flop.tcl

set database build/rpu_bank/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set report [file dirname $database]/scan_chains.txt
set scratch build/checks/scan_shift_cases/skipped_flop
file mkdir $scratch

# Run the shift simulation on one database and its chain report
proc shift {path chain_report} {
  set ::env(SCAN_REPORT) $chain_report
  set status [catch {exec scripts/scan_shift_sim.sh $path 2>@1} output]
  return [list $status $output]
}

# Check the stitched bank as built
puts "Check: scan shift through $database"
lassign [shift $database $report] status output
set before [expr {$status == 0 && [regexp -line {^Scan shift: PASS} $output]}]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Scan shift: (PASS|FAIL))}] "\n"]

# Take the tenth flop of chain 3 out of the chain: the eleventh flop's SI
# moves to the net that feeds the tenth
set handle [open $report]
set flops {}
set chain ""
foreach line [split [read $handle] "\n"] {
  if {[regexp {^chain (\d+) } $line match chain]} {
    continue
  }
  if {$chain eq "3" && [regexp {^  flop (\S+) } $line match name]} {
    lappend flops $name
  }
}
close $handle
read_db $database
set block [ord::get_db_block]
set skipped [$block findInst [lindex $flops 9]]
set next [$block findInst [lindex $flops 10]]
set feed [[$skipped findITerm SI] getNet]
[$next findITerm SI] disconnect
[$next findITerm SI] connect $feed
write_db $scratch/3_place.odb
puts "Check: [$skipped getName] skipped in chain 3, in $scratch/3_place.odb"

# The simulation must now fail on chain 3 alone, one cycle short
lassign [shift $scratch/3_place.odb $report] status output
set length [expr {[llength $flops] - 1}]
set after [regexp -line "^FAIL chain 3: pattern out after $length cycles" $output]
set others [regexp -all -line {^FAIL chain [0-24-7]:} $output]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Scan shift: (PASS|FAIL))}] "\n"]

if {$before && $after && $others == 0 && $status != 0} {
  puts "PASS scan_shift_sim_skipped_flop: the simulation fails on a chain that skips a flop"
} else {
  puts "FAIL scan_shift_sim_skipped_flop: before $before, after $after, other chains failed $others, exit status $status"
  exit 1
}
