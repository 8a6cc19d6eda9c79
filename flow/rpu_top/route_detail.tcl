# Modra-RPU top detailed routing

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# The detailed route is a stage of its own, so that a stop during its two
# to four hours keeps the global route and its repair rounds. It takes 7
# threads, so that two layouts can be routed side by side: its later passes
# work on the few windows left with violations, and at 14 threads they kept
# about 3.3 cores busy (run V4, start 10).
set_thread_count 7

# Detailed route, and the database. The change's stage extracts it, so
# that a fault there cannot cost this stage's routing. The timing report
# reads a placement estimate, since the global route's own wires stay with
# the stage before.
set violations [route_detailed 5_route $route_passes]
set handle [open $report_dir/5_route_violations.txt w]
puts $handle $violations
close $handle
estimate_parasitics -placement
report_timing_summary 5_route
save_stage 5_route
