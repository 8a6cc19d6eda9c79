# Modra-RPU top routing of the engineering change
#
# The change (eco.tcl) swaps cells in place, resizes or adds a few, takes
# the wires off the nets that those change and writes the database. Routed
# in the session that made the swaps, the router's first pass reworked far
# more than the changed nets (run T23: 14 nets changed, 6,649 violations
# after the first pass, 2 h 28 min to 4 violations). Probes on run T21's
# first round found that with the swaps written to the database in an
# earlier session, the first pass finds only the violations that were
# there; in run T24 this session's first pass began at 1,001 and the
# routing took 68 minutes.
#
# The global router, run in a session of its own, reroutes none of the
# nets that it is given (GRT-0009, 0 nets, in probes after run T24), so the
# marking below leaves the guides as the database holds them, and the
# detailed router routes the listed nets in those. A net that the change
# added holds no guides and is left without wire; the mending stage
# (mend.tcl) gives it guides and routes it.

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# Each listed net is marked for the incremental global router by taking
# one pin off and putting it back (which, as above, gives it no new
# guides), and its wire, where the change left one, is taken off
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

# With no net changed the route stage's wires and violations stand
if {$count == 0} {
  set handle [open $report_dir/5_route_violations.txt]
  set violations [string trim [read $handle]]
  close $handle
  if {[file exists $report_dir/5_route_drc.rpt]} {
    file copy -force $report_dir/5_route_drc.rpt $report_dir/6_eco_routed_drc.rpt
  }
} else {
  route_global_logged 6_eco_routed -end_incremental
  set violations [route_detailed 6_eco_routed 32]
}
set handle [open $report_dir/6_eco_routed_violations.txt w]
puts $handle $violations
close $handle

# The database, with the router's count and report of violations, for
# the mending
write_db $output_dir/6_eco_routed.odb
