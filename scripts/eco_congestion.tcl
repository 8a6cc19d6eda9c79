# Congestion probe of the top's first repair round
#
# Run from the project's root with the flow's stage settings, on a routed
# top with its extraction (5_route.odb and 5_route.spef in OUTPUT_DIR):
#   FLOW_DIR=flow BLOCK=rpu_top NUM_THREADS=8 SDC_FILE=constraints/rpu_top_func.sdc \
#   SHIFT_SDC_FILE=constraints/rpu_top_shift.sdc KIT_DIR=build/kit BUILD_ROOT=build \
#   BLOCK_GDS_ROOT=build BLOCK_VIEWS=build/views OUTPUT_DIR=build/rpu_top \
#   PROBE_DIR=build/probe_eco openroad -no_splash -exit scripts/eco_congestion.tcl
#
# It repeats the repair of the first round as flow/rpu_top/eco.tcl makes it,
# then routes the changed nets globally again, over the routed others, with
# the full congestion passes and congestion allowed, and writes the
# congestion report and the overflow per 20 um tile. The incremental global
# route of the repair stage writes no report.
source $::env(FLOW_DIR)/lib/flow.tcl
set probe_dir $::env(PROBE_DIR)
file mkdir $probe_dir
open_stage $output_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
set_dont_use $dont_use
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/5_route.spef
}
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)

# Legalize as the repair stage does: unchanged cells locked, the others
# padded by a site
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set free_cells [lmap inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  sta::find_instance [$inst getName]
}]
puts "Probe: [llength $free_cells] new or resized cells"
if {[llength $free_cells] > 0} {
  set_placement_padding -instances $free_cells -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

# Global route of the changed nets, for its congestion map
set report $probe_dir/congestion.rpt
global_route -allow_congestion -congestion_iterations 50 -congestion_report_file $report -verbose

# Overflow per 20 um tile. The router writes its report only when overflow
# remains.
if {![file exists $report]} {
  puts "Probe: no overflow, the router wrote no congestion report"
  exit
}
set tiles {}
set handle [open $report]
set text [read $handle]
close $handle
foreach {match overflow x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\)} $text] {
  set key [format "%03d %03d" [expr {int($x1 / 20) * 20}] [expr {int($y1 / 20) * 20}]]
  dict incr tiles $key $overflow
}
set out [open $probe_dir/overflow_tiles.txt w]
foreach key [lsort $tiles] {
  puts $out "$key [dict get $tiles $key]"
}
close $out
puts "Probe: [dict size $tiles] tiles with overflow, see $probe_dir/overflow_tiles.txt"
