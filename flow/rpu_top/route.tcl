# Modra-RPU top global routing and repair
#
# The top is routed once, globally in this stage and in detail in the next
# (route_detail.tcl). The repair before the detailed route works
# against the global route's parasitics, with the calibrated wire figures
# (rc.tcl). Those parasitics are written to SPEF and read over a placement
# estimate, so that a net that the repair adds or changes is estimated and
# never read free of wire (EST-0027). The incremental global router stays
# off during the repair, because it stopped the setup repair of run T20
# after 1,420 moves (GRT-0228). The whole top is routed globally again from
# the repaired placement, and that route's guides go to the next stage.

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# Margins of the repair over the global route's parasitics. The links are
# a dense bus on M2 to M5, and after detailed routing their segments read
# about 1.4 times the estimate's capacitance (run T21), which the setup
# margin meets in part. Hold keeps the clock stage's margin: the tree does
# not move, and the change repairs the hold that the detailed route moves
# against its extraction. A 15 ps margin here took 2,849 hold buffers for
# 4,175 endpoints in a probe.
set route_setup_margin 20
set route_hold_margin $hold_margin

# Slew repair in the rounds buffers wires over 260 um, as placement does, and
# repairs slew to 20% under the limit. At 200 um the junction still held 911
# wire repeaters (run G4). With 120 um the rounds put about 860
# more large buffers (BUFx12f and BUFx16f) into the band's bottom rows at the
# junction under the notch corner, where about 2,900 nets cross the band on
# M2, M4 and M6; the detailed route's violations all lay there, at the
# crossing strip's edges, and stalled at about 280 (run V3). The margin
# covers the estimate, which reads the link muxes' long wires kinder than
# the global route: at 200 um without it the last global route read 367
# slew pins, up to 545 ps, though its detailed route gave 1,549 violations
# after pass 8 and 382 after pass 12 against V3's 3,665 and 963 (probe
# J1). Probes J1 on V3's tree with the margin: the junction's
# rows at 0.43 and 0.41 of their area against 0.46 and 0.46, last global
# route -62.0 ps, TNS -576.3 ps, hold -0.1 ps, 58 slew pins, no overflow
# (V3: -54.9, -540.9, -3.7, 73).
set route_max_wire_length 260
set route_slew_margin 20

# Global route and repair in rounds. A round's repair reads the nets that it
# changes by the placement estimate, and the next global route reads them
# worse: on the placed top with the data queues under u_bank0, the repair
# took setup from -96.8 ps to -3.9 ps by its own figures, and the global
# route of the repaired top read -84.5 ps (a probe of this stage). Each
# round therefore repairs against the global route of the round before,
# until a round finds nothing to repair or the rounds run out.
# Route by resistance as well as length, so that long links take the upper
# layers. Without it the rounds of run V4 pushed the parity links into
# detours of up to 400 um on M2 and M3, under the banks and through their
# channels, and each round read worse (-222.8, -156.7, -975.3 and -858.0 ps
# at start 5). With it, run G2 on the same tree read -56.3 ps at the first
# global route and -3.0 ps at the second.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set repaired 0
for {set round 1} {1} {incr round} {
  set tag 5_route_round$round
  set overflow [route_global_logged $tag -congestion_iterations 50 -resistance_aware]
  if {$overflow != 0} {
    error "Route: the global route of round $round left overflow ($overflow)"
  }

  # Parasitics of the global route over a placement estimate
  estimate_parasitics -global_routing -spef_file $output_dir/$tag.spef
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner [global_spef $output_dir/$tag.spef $corner]
  }
  report_timing_summary $tag
  set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
  if {$clean || $round > $route_repair_rounds} {
    break
  }

  # Repair slew, setup and hold in both modes
  set cells_before [note_cells]
  repair_design -max_wire_length $route_max_wire_length -slew_margin $route_slew_margin
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  read_sdc $::env(SHIFT_SDC_FILE)
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
  read_sdc $::env(SDC_FILE)
  repair_timing -setup -repair_tns 100 -setup_margin $route_setup_margin
  report_timing_summary ${tag}_repaired
  legalize_changed $cells_before
  incr repaired
}
puts "Route: $repaired repair rounds against the global route, the last global route is round $round"
save_stage 5_1_global_route
