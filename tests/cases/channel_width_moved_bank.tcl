# Channel width check on a moved bank

# Run from the project's root:
#   openroad -exit -no_splash tests/cases/channel_width_moved_bank.tcl

set database build/rpu_top/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set scratch build/checks/channel_width
file mkdir $scratch

# Run the channel check on one database, and return its exit status and output
proc check_channels {path} {
  set ::env(DATABASE) $path
  set status [catch {exec openroad -exit -no_splash scripts/channel_width.tcl 2>@1} output]
  return [list $status $output]
}

# Check the placed top as built
puts "Check: channels of $database"
lassign [check_channels $database] status output
set before [expr {$status == 0}]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Channel width:)}] "\n"]

# Move u_bank2 5.4 um west, which widens its channel to u_bank3 by as much
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank [$block findInst u_bank2]
lassign [$bank getLocation] x y
set status [$bank getPlacementStatus]
$bank setPlacementStatus PLACED
$bank setLocation [expr {$x - round(5.4 * $dbu)}] $y
$bank setPlacementStatus $status
write_db $scratch/moved_bank.odb
puts "Check: u_bank2 moved 5.4 um west in $scratch/moved_bank.odb"

# The check must now fail on that channel
lassign [check_channels $scratch/moved_bank.odb] status output
set after [regexp -line {^FAIL u_bank2 west-east u_bank3: gap} $output]
puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL|Channel width:)}] "\n"]

if {$before && $after && $status != 0} {
  puts "PASS channel_width_moved_bank: the check fails on a channel widened past the limit"
} else {
  puts "FAIL channel_width_moved_bank: before $before, after $after, exit status $status"
  exit 1
}
