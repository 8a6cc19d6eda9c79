# Finish stage

source $::env(FLOW_DIR)/lib/flow.tcl
set routed 5_route
# A level that makes its engineering change and routes it in stages of
# their own (eco_route.tcl among its settings) finishes their database
set eco_stages [file exists $::env(FLOW_DIR)/$design/eco_route.tcl]
if {$eco_stages} {
  set routed 6_eco
}
open_stage $output_dir/$routed.odb {slow fast}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Changes on the routed design, ahead of fill so that new cells find room
if {!$eco_stages} {
  source $::env(FLOW_DIR)/$design/eco.tcl
}

# Fill the rows
set fillers {}
foreach vt $vt_list {
  foreach cell $fill_cells {
    lappend fillers ${cell}_[dict get $vt_tags $vt]
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the database and the hand-off views before extraction, which drops
# the router's patches
write_verilog $output_dir/6_final.v
write_def $output_dir/6_final.def
write_sdc $output_dir/6_final.sdc
save_stage 6_final

# Extract, and report setup at the slow corner and hold at the fast one
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $output_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $output_dir/6_final.spef
}
report_timing_summary 6_final
report_checks -path_delay max -corner slow -format slack_only > $report_dir/6_final_corners.txt
report_checks -path_delay min -corner slow -format slack_only >> $report_dir/6_final_corners.txt
report_checks -path_delay min -corner fast -format slack_only >> $report_dir/6_final_corners.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -corner fast -digits 1 > $report_dir/6_final_hold_paths.txt

# Estimate the static drop at the slow corner's supply, with vectorless
# activity and the SRAM power of the specification. The top is fed from its
# bumps, a partition over its supply pins.
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[dict exists $macro_power $name]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $name]
  }
}
set source_type FULL
if {[info exists bump_pitch]} {
  set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch
  set source_type BUMPS
}
set supply 0.63
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set voltages $report_dir/6_final_ir_$net.csv
  analyze_power_grid -net $net -source_type $source_type -voltage_file $voltages

  # Take the worst pin voltage from the file
  set handle [open $voltages]
  gets $handle
  set worst 0
  while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {$net eq "VDD" ? $supply - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $handle
  puts [format "Drop: %s %.2f mV, %.2f%% of %.2f V" $net [expr {1000 * $worst}] [expr {100 * $worst / $supply}] $supply]
}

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
  puts $handle "gds $::env(BLOCK_GDS_ROOT)/$box/6_final.gds"
}
close $handle
