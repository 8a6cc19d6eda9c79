# Modra-RPU top: repair against the route stage's extraction, and the whole
# top routed again
#
# The route stage repairs against estimates, which understate the long
# links (run T20: -104.0 ps by its estimate, -111.3 ps extracted). This
# stage extracts the routed top, repairs slew, setup and hold against that
# extraction, with the nets that it changes estimated, and routes the whole
# top again from its placement. Its database and extraction go to the
# finish stage, whose engineering change (eco.tcl) keeps every cell's
# footprint and place where it can and routes again only what it changes.
# The commands and their order are those of the first repair round of run
# T21 (commit b6d9c66).

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# Keep repair off the kit's weakest cells, as every earlier stage does. The
# finish stage does not set the list, and run T15's repair put 338 HB1xp67
# on long nets, whose routed slews reached 2.8 ns.
set_dont_use $dont_use

# Setup margin over the estimate of the nets that the repair changes. In
# run T20 the route stage's estimate read -104.0 ps where extraction read
# -111.3 ps; the margin covers that and the reroute.
set reroute_setup_margin 20

# The routing of the whole top after the repair moves hold as well: in run
# T18 the repair met hold with the level's 6 ps of margin, and the routed
# result read -6.5 ps at FF on scan inputs. The repair keeps 15 ps of hold
# margin, the 6 ps and the 12.5 ps that the routing took.
set reroute_hold_margin 15

# Wires over 120 um get a buffer. The parity links run as a dense bus, and
# after the route stage of run T20 each carried about 1.4 times the
# estimate's capacitance (pl_q[827]: 51.3 fF over a 185 um link, 437 ps of
# slew from its AO21x2 driver, under the 200 um length of the earlier
# stages). With the calibrated estimate the resizer puts the best repeater
# spacing at 136 um (RSZ-0065); 1.4 times the capacitance moves it to
# about 115 um. Slew repair with the 200 um length left 332 slew pins by
# the routed parasitics; with 120 um, 13 (probe on run T20's route stage).
set reroute_max_wire_length 120

# Every net that the repair changes gets the calibrated placement estimate.
# Without an estimate the resizer reads a new net as free of wire
# (EST-0027): in run T20 a slew buffer that the repair added drove 16
# loads at 334 ps, and the worst path went from -111.3 ps to -132.0 ps.
# The estimate is made first, and the extraction read over it then gives
# every net that the repair does not change its extracted parasitics.
estimate_parasitics -placement
extract_routed $output_dir/5_route.odb $output_dir/5_route.spef

# Read the constraints again, so that port budgets count from the mean of
# the extracted tree
read_sdc $::env(SDC_FILE)
report_timing_summary 5_route_extracted

# Repair slew, setup and hold against the extracted parasitics, hold in
# shift mode too
set nets_before [note_nets]
set cells_before [note_cells]
repair_design -max_wire_length $reroute_max_wire_length
repair_timing -setup -repair_tns 100 -setup_margin $reroute_setup_margin
repair_timing -hold -hold_margin $reroute_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $reroute_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)
# Hold buffers take setup slack down to zero, not to the margin
repair_timing -setup -repair_tns 100 -setup_margin $reroute_setup_margin
report_timing_summary 5_reroute_repaired

legalize_changed $cells_before
set changed [changed_nets $nets_before $cells_before {}]
puts "Route: 5_reroute, [dict size $changed] nets changed"

# Route the whole design again from its placement, as the route stage does,
# with the route stage's layer adjustment. In run T17 the incremental
# global route of the 2,323 changed nets ended with congestion (GRT-0115)
# and their detailed routing stalled at 2,131 violations after 20 passes; a
# full global route of the changed nets over the kept wires left 7 overflow
# and new guides for wires laid on the old ones, and its routing began at
# 27,121 violations and lost a pin's access in the third pass (DRT-1231).
# The route stage's routing of the same placement from its placement
# converged to 109 violations in 12 passes. No incremental global route is
# started: with estimated nets, the incremental router stopped a repair on
# a routed top that it had not routed in the same session (GRT-0703).
set destroyed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "Route: 5_reroute, the wires of all $destroyed routed nets taken off"
set_global_routing_layer_adjustment $signal_layers $route_adjustment
route_global_logged 5_reroute -congestion_iterations 50
route_detailed 5_reroute 32

# The database, and its extraction for the finish stage
write_db $output_dir/5_reroute.odb.partial
file rename -force $output_dir/5_reroute.odb.partial $output_dir/5_reroute.odb
extract_routed $output_dir/5_reroute.odb $output_dir/5_reroute.spef
report_timing_summary 5_reroute
