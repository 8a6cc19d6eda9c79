# Placement stage

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/2_floorplan.odb slow
set_dont_use $dont_use

# Place once without timing and stitch the scan chains by location. The
# stitch edits the database directly, so it must come before the timer
# builds its graph.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
source scripts/scan_stitch.tcl

# Buffer the ports, so that each is driven or loaded by one cell
buffer_ports -inputs -outputs

# Place again, driven by timing
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout. The repair skips nets that case
# analysis holds constant, so scan_en is freed for it, or its thousands of
# scan enables would stay on one unbuffered net.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
if {![info exists repair_design_args]} {
  set repair_design_args {}
}
repair_design {*}$repair_design_args
read_sdc $::env(SDC_FILE)

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Repair setup at the slow corner, then the slews that its moves leave on
# long nets
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_design {*}$repair_design_args
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
report_timing_summary 3_place
save_stage 3_place
