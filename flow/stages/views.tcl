# Partition views

source $::env(FLOW_DIR)/lib/flow.tcl
source $::env(FLOW_DIR)/lib/merge_models.tcl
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

# Setup and hold slack at each rising and falling data input, by port
proc input_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${side}_$edge]
        if {[string is double -strict $slack]} {
          dict set slacks [list [get_full_name $port] $side $edge] $slack
        }
      }
    }
  }
  return $slacks
}

# Write the timing model at each data input transition. The steps are the
# kit's own slew index (5 to 320 ps, its maximum transition) with 0 ps in
# place of 5, so that the setup and hold tables bend where the input cells'
# tables do and OpenSTA's interpolation between steps stays within 1 ps.
# The data inputs get a 0 ps input delay for the slack readings, which
# write_timing_model sets aside like every port delay.
set transitions {0 10 20 40 80 160 320}
set data_inputs [all_inputs -no_clocks]
set_input_delay -clock clk 0 $data_inputs
set models {}
set derated {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  set model $output_dir/views_${corner}_$transition.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  lappend models $model
  lappend derated [input_slacks $data_inputs]
}

# Read the same slacks without derates. write_timing_model sets the
# partition's own derates (on-chip variation, SRAM) aside, so each setup and
# hold value takes the difference to read as the partition does in flat timing.
unset_timing_derate
set corrections {}
foreach transition $transitions slacks $derated {
  set_input_transition $transition $data_inputs
  dict for {key slack} [input_slacks $data_inputs] {
    dict lappend corrections $key [expr {$slack - [dict get $slacks $key]}]
  }
}

# Merge the models into the corner's view
merge_timing_models $transitions $models $corrections $view_dir/${design}_$corner.lib
file delete {*}$models

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  puts "Views: $view_dir/$design.lef"
}
