# Modra-RPU top: routing of the engineering change, in a session of its own
#
# The change (eco.tcl) swaps cells in place, resizes or adds a few, takes
# the wires off the nets that those change and writes the database. Routed
# in the session that made the swaps, the router's first pass reworked far
# more than the changed nets (run T23: 14 nets changed, 6,649 violations
# after the first pass, 2 h 28 min to 4 violations). Probes on run T21's
# first round found that with the swaps written to the database in an
# earlier session, the first pass finds only the violations that were
# there. The swaps mark the nets of every swapped cell for the incremental
# global router, which may give them guides that their kept wires no longer
# follow; that cause is not proven. This session gives new guides only to
# the nets that the change lists, and routes them.
# The violations that the passes leave are mended in a stage of its own
# (mend.tcl).

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# The nets that the change lists get new guides: each is marked for the
# incremental global router by taking one pin off and putting it back, and
# its wire (where the change left one) is taken off
set handle [open $output_dir/6_eco_nets.txt]
set names [split [string trim [read $handle]] \n]
close $handle
global_route -start_incremental
set count 0
foreach name $names {
  if {$name eq ""} {
    continue
  }
  set net [find_net_named $name]
  if {$net eq "NULL"} {
    error "Route: no net $name of the change's list"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] > 0} {
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr count
}
puts "Route: 6_eco_routed, $count nets of the change to route"
route_global_logged 6_eco_routed -end_incremental
set violations [route_detailed 6_eco_routed 32]
set handle [open $report_dir/6_eco_routed_violations.txt w]
puts $handle $violations
close $handle

# The database, with the router's count and report of violations, for
# the mending
write_db $output_dir/6_eco_routed.odb
