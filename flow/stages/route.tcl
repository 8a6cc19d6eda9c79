# Routing stage

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/4_cts.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use

# A level with a routing script of its own routes by it
if {[file exists $::env(FLOW_DIR)/$design/route.tcl]} {
  source $::env(FLOW_DIR)/$design/route.tcl
} else {

  # Global route
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_route -guide_file $output_dir/route.guide -congestion_iterations 50 \
    -congestion_report_file $report_dir/5_route_congestion.rpt -verbose

  # Repair against global-route parasitics, and route the changes again. A
  # level can leave setup to the repair on its routed design
  # (route_setup_repair 0).
  estimate_parasitics -global_routing
  global_route -start_incremental
  if {![info exists route_setup_repair] || $route_setup_repair} {
    repair_timing -setup -repair_tns 100
  } else {
    puts "Route: no setup repair against global-route parasitics at this level"
  }
  if {![info exists route_hold_repair] || $route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  check_placement -verbose

  # Route the changed nets again. Where the first route only just converged,
  # this rip-up can end with congestion (GRT-0115), and without leave the
  # stage stopped there (GRT-0116, run T17). The incremental router writes no
  # congestion report and gives no count, so the stage goes on and the
  # detailed route's violations show what remained. Where a report is
  # written, more than route_overflow_limit stops the stage.
  set congestion $report_dir/5_route_incremental_congestion.rpt
  file delete -force $congestion
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion
  if {[file exists $congestion]} {
    set overflow 0
    set handle [open $congestion]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr overflow $count
    }
    close $handle
    puts "Route: $overflow overflow after the repair's incremental global route"
    if {![info exists route_overflow_limit]} {
      set route_overflow_limit 100
    }
    if {$overflow > $route_overflow_limit} {
      error "Route: $overflow overflow after the repair, more than $route_overflow_limit, see $congestion"
    }
  } else {
    puts "Route: the repair's incremental global route wrote no congestion report, so its overflow is not counted"
  }

  # Save the globally routed database, then detailed route on the layers that
  # open_stage set. A level may stop the router's passes early.
  write_db $output_dir/5_1_global_route.odb
  if {![info exists route_end_iteration]} {
    set route_end_iteration 64
  }
  detailed_route -output_drc $report_dir/5_route_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  puts "Route: [detailed_route_num_drvs] violations after detailed routing"

  # Reports
  estimate_parasitics -global_routing
  report_timing_summary 5_route
  save_stage 5_route
}
