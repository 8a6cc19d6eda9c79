# Finish stage

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/5_route.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Changes on the routed design
source $::env(FLOW_DIR)/$design/eco.tcl

# Extract, and report setup at the slow corner and hold at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/6_final.spef
}
report_timing_summary 6_final
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -corner fast -digits 1 > $report_dir/6_final_hold_paths.txt

# Hand-off views
write_verilog $output_dir/6_final.v
write_def $output_dir/6_final.def
write_sdc $output_dir/6_final.sdc
save_stage 6_final

# List the LEF and GDS that the stream-out merges
set handle [open $output_dir/6_final.stream w]
puts $handle "lef $tech_lef"
foreach vt $vt_list {
  puts $handle "lef [kit_cell_lef $vt]"
  puts $handle "gds [kit_cell_gds $vt]"
}
foreach macro $macros {
  puts $handle "lef [kit_macro_lef $macro]"
}
foreach box $black_boxes {
  puts $handle "lef $::env(BLOCK_VIEWS)/$box/$box.lef"
  puts $handle "gds $::env(BUILD_ROOT)/$box/6_final.gds"
}
close $handle
