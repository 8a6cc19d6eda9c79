# Floorplan stage

source $::env(FLOW_DIR)/lib/flow.tcl

# Read the netlist
read_physical_views
read_timing_views slow
read_verilog $output_dir/1_synth.v
link_design $design

# Swap in scan flops before the core is sized, so that they count
source scripts/scan_swap.tcl

# Outline, macros, pins and taps
source $::env(FLOW_DIR)/$design/floorplan.tcl

# Spread tie cells to their loads
repair_tie_fanout -separation 2 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 2 [lindex $tie_high 0]/[lindex $tie_high 1]

# Power grid, unless the level built it to place its pins
if {![info exists grid_built]} {
  source $::env(FLOW_DIR)/$grid_script
}

# Reports, with timing before placement and so without wires. The
# constraints are read only now, after the scan swap has rebuilt every flop.
read_sdc $::env(SDC_FILE)
report_timing_summary 2_floorplan
save_stage 2_floorplan

# Write the outline, for the levels that size from it
set die [[ord::get_db_block] getDieArea]
set handle [open $output_dir/2_floorplan.outline w]
puts $handle [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
close $handle
