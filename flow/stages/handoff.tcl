# Hand-off netlists and parasitics

source $::env(FLOW_DIR)/lib/flow.tcl
set level_dir $::env(HANDOFF_LEVEL_DIR)
read_db $::env(HANDOFF_DB)

# Write the netlist, plain and with supplies
write_verilog $level_dir/$design.v
puts "Handoff: $level_dir/$design.v"
write_verilog -include_pwr_gnd $level_dir/${design}_pg.v
puts "Handoff: $level_dir/${design}_pg.v"

# Count the process corners of the extraction rules. The stage extracts one,
# so a rules file with more stops here rather than hand over a part of them.
set handle [open $rcx_rules]
set rules [read $handle]
close $handle
if {![regexp -line {^DensityRate\s+(\d+)} $rules match models]} {
  error "Handoff: no DensityRate line in $rcx_rules"
}
if {$models != 1} {
  error "Handoff: $rcx_rules holds $models extraction corners, and this stage writes one"
}
puts "Handoff: $rcx_rules holds $models extraction corner"

# Extract the final layout at that corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $level_dir/$design.spef
puts "Handoff: $level_dir/$design.spef"
