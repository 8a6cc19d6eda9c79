# Placement region over a partition

# Run from the project's root:
#   openroad -exit -no_splash tests/cases/place_region_on_partition.tcl

set database build/rpu_top/2_floorplan.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database

# Load the placement stage's region procedure alone
set handle [open flow/stages/place.tcl]
set text [read $handle]
close $handle
set start [string first "proc move_into_region " $text]
set end [string first "\n\}\n" $text $start]
if {$start < 0 || $end < 0} {
  puts "FAIL no move_into_region in flow/stages/place.tcl"
  exit 1
}
eval [string range $text $start [expr {$end + 2}]]

# A box over u_bank0 must stop the stage
set bank [[ord::get_db_block] findInst u_bank0]
set edge [$bank getBBox]
set box [lmap value [list [$edge xMin] [$edge yMin] [$edge xMax] [$edge yMax]] {ord::dbu_to_microns $value}]
if {[catch {move_into_region {u_data_new.u_queue.gen_store*slot_data*} $box} message]} {
  puts "Check: the region over u_bank0 stopped as it must: $message"
  exit 0
}
puts "FAIL a region over u_bank0 was accepted"
exit 1
