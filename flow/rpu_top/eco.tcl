# Modra-RPU top: engineering change on the rerouted top
#
# The reroute stage repaired against the route stage's extraction and
# routed the whole top again; its own extraction still reads setup misses on
# the far parity links, whose segments extract at 1.5 times the estimate's
# capacitance (run T21). This change works against that extraction and
# keeps the routing: setup is repaired by threshold-voltage swaps alone,
# which keep every cell's footprint, pins and place, so no wire moves; hold
# and slew are repaired with buffers, and only the nets that those change
# are routed again, with the nets of the reroute's router violations.

source [file join [file dirname [file normalize [info script]]] routed.tcl]

set_dont_use $dont_use

# Setup margin of the swaps, over the extraction that they are judged on.
# The nets of the few hold and slew buffers are estimated, and the
# sign-off's own extraction has read within a few ps of the flow's (run F16
# on run T20: -132.0 ps both).
set eco_setup_margin 25

# Hold margin of the buffers. The reroute's extraction read 4 endpoints
# under zero at FF, the worst -4.7 ps, and 40 under 5 ps; the short routes
# of a few changed nets move hold by a few ps.
set eco_hold_margin 5

# Slew repair buffers every wire over 120 um, as the reroute did
set eco_max_wire_length 120

# Estimate first, so that a net that the change adds is not read free of
# wire (EST-0027), and the reroute's extraction over it for every other net
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/5_reroute.spef
}
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco_start

set nets_before [note_nets]
set cells_before [note_cells]

# The resizer's swaps call back into the global router, which must hold the
# routed top: without it the first swap stopped the session (a crash in
# GlobalRouter::addDirtyNet, seen on run T21's first round)
global_route -start_incremental

# Slew: the reroute's extraction read 44 pins over the limit, worst 475 ps
# at a link mux output; these are buffered or sized, and routed again
repair_design -max_wire_length $eco_max_wire_length
report_timing_summary 6_eco_slew

# Setup by threshold-voltage swaps alone
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap
report_timing_summary 6_eco_swapped

# Hold in both modes, then setup by swaps again over the hold buffers
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap
report_timing_summary 6_eco_repaired

# Count the cells swapped in place (same footprint, wires kept) and those
# resized to another footprint, which are legalized and routed again
set swapped 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set before [lindex [dict get $cells_before $name] 0]
    if {$before ne [[$inst getMaster] getName]} {
      if {[same_master $before [$inst getMaster] 1]} {
        incr swapped
      } else {
        incr resized
      }
    }
  }
}
puts "Timing: $swapped cells swapped to another threshold voltage in place, $resized resized"

legalize_changed $cells_before 1
set drc_nets [violation_nets $report_dir/5_reroute_drc.rpt]
set changed [changed_nets $nets_before $cells_before $drc_nets 1]
puts "Route: 6_eco, [dict size $changed] nets changed, [llength $drc_nets] named in the reroute's router violations"
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
route_global_logged 6_eco -end_incremental
route_detailed 6_eco 32

write_db $output_dir/6_eco.odb
extract_routed $output_dir/6_eco.odb $output_dir/6_eco.spef
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco
