# Target check on a moved pin

# Placed bank, from the build or the environment
set database build/rpu_bank/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set scratch build/tests/check_targets_moved_pin
file mkdir $scratch

# Run the target check on one database, and return its exit status and output
proc check_targets {path} {
  set ::env(BLOCK) rpu_bank
  set ::env(DATABASE) $path
  set status [catch {exec openroad -exit -no_splash scripts/check_targets.tcl 2>@1} output]
  return [list $status $output]
}

# Check the placed bank as built
puts "Check: pin sides of $database"
lassign [check_targets $database] status output
set before [regexp -line {^PASS pins/sides:.*$} $output line]
puts [expr {$before ? $line : "no passing pins/sides line"}]

# Move dl_valid from the north edge to the south edge, in a scratch copy
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bpin [lindex [[$block findBTerm dl_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
set layer [[$box getTechLayer] getName]
place_pin -pin_name dl_valid -layer $layer -location [list $x [expr {double([$die yMin]) / $dbu}]] \
  -pin_size [list [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]] \
  -force_to_die_boundary -placed_status
write_db $scratch/moved_pin.odb
puts "Check: dl_valid moved to the south edge in $scratch/moved_pin.odb"

# The check must now fail on that pin alone
lassign [check_targets $scratch/moved_pin.odb] status output
set after [regexp -line {^FAIL pins/sides: 1 of .*dl_valid off the north edge.*$} $output line]
puts [expr {$after ? $line : "no failing pins/sides line for dl_valid"}]

if {$before && $after && $status != 0} {
  puts "PASS check_targets_moved_pin: the check fails on a pin moved off the port edge"
} else {
  puts "FAIL check_targets_moved_pin: before $before, after $after, exit status $status"
  exit 1
}
