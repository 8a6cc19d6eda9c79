# Target check on a pin moved onto a power strap

# Placed bank, from the build or the environment
set database build/rpu_bank/3_place.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
set scratch build/tests/check_targets_pin_on_strap
file mkdir $scratch

# Run the target check on one database, and return its exit status and output
proc check_targets {path} {
  set ::env(BLOCK) rpu_bank
  set ::env(DATABASE) $path
  set status [catch {exec openroad -exit -no_splash scripts/check_targets.tcl 2>@1} output]
  return [list $status $output]
}

# Check the placed bank as built
puts "Check: pins against straps in $database"
lassign [check_targets $database] status output
set before [regexp -line {^PASS pins/straps:.*$} $output line]
puts [expr {$before ? $line : "no passing pins/straps line"}]

# Move dl_valid onto the topmost stretch of an M5 VDD strap, in a scratch copy
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strap ""
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" && ($strap eq "" || [$box yMax] > [$strap yMax])} {
      set strap $box
    }
  }
}
set x [expr {double([$strap xMin] + [$strap xMax]) / 2 / $dbu}]
set y [expr {double([$strap yMax]) / $dbu - 0.2}]
place_pin -pin_name dl_valid -layer M5 -location [list $x $y] -pin_size {0.024 0.24} -placed_status
write_db $scratch/pin_on_strap.odb
puts [format "Check: dl_valid moved onto an M5 VDD strap at %.3f %.3f um in %s" $x $y $scratch/pin_on_strap.odb]

# The check must now fail on that pin
lassign [check_targets $scratch/pin_on_strap.odb] status output
set after [regexp -line {^FAIL pins/straps: 1 signal pins touch a power strap .*dl_valid on VDD.*$} $output line]
puts [expr {$after ? $line : "no failing pins/straps line for dl_valid"}]

if {$before && $after && $status != 0} {
  puts "PASS check_targets_pin_on_strap: the check fails on a pin on a power strap"
} else {
  puts "FAIL check_targets_pin_on_strap: before $before, after $after, exit status $status"
  exit 1
}
