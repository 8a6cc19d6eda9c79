# Partition views

source $::env(FLOW_DIR)/lib/flow.tcl
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
read_timing_views $corner
read_db $::env(VIEW_DB)

# Drop set_driving_cell from a copy of the constraints, because
# write_timing_model counts the port driver into every arc
set handle [open $::env(SDC_FILE)]
set text [regsub -all {\\\n} [read $handle] " "]
close $handle
set kept {}
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    lappend kept $line
  }
}
set view_sdc $output_dir/views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept \n]
close $handle
read_sdc $view_sdc

# Parasitics and clocks of the placed, clocked or routed design
source $rc_script
regexp {^([0-9])_} [file tail $::env(VIEW_DB)] match stage
if {$stage >= 6} {
  read_spef $output_dir/6_final.spef
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

# Timing model at this corner, and the abstract once
write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
puts "Views: $view_dir/${design}_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Views: $view_dir/$design.lef"
}
