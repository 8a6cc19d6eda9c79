# Wire capacitance of every signal net by the placement estimate against
# the extracted SPEF of the same routed database, and the worst slew at the
# loads of the nets over 10 fF, to calibrate estimates. The estimate uses the
# level's own wire figures (rc_script of its setup).
#
# Run like a stage, with DATABASE and SPEF set:
#   DATABASE=build/rpu_top/5_route.odb SPEF=build/rpu_top/5_route.spef \
#   FLOW_DIR=flow BLOCK=rpu_top SDC_FILE=constraints/rpu_top_func.sdc ... \
#   openroad -no_splash -exit scripts/estimate_vs_extraction.tcl
# It fails when a file is missing or when no net has wire in both views.

source $::env(FLOW_DIR)/lib/flow.tcl
foreach name {DATABASE SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "Estimate: $name is not set or not there"
  }
}
open_stage $::env(DATABASE) {slow}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Wire capacitance of each net with at least min_pins pins
set min_pins 2
proc wire_caps {} {
  global min_pins
  set caps {}
  foreach net [get_nets -hierarchical *] {
    set name [get_full_name $net]
    set pins [llength [get_pins -quiet -of_objects $net]]
    if {$pins < $min_pins} continue
    set wire [sta::Net_wire_capacitance $net [sta::cmd_scene] max]
    dict set caps $name $wire
  }
  return $caps
}
# Worst slew at the loads of each net over 10 fF by estimate
proc load_slews {names} {
  set slews {}
  foreach name $names {
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    dict set slews $name $worst
  }
  return $slews
}
estimate_parasitics -placement
set estimated [wire_caps]
set long_names [lmap name [dict keys $estimated] {
  if {[dict get $estimated $name] > 10e-15} {set name} else continue
}]
set estimated_slews [load_slews $long_names]
read_spef $::env(SPEF)
set extracted [wire_caps]
set extracted_slews [load_slews $long_names]

set ratios {}
set long {}
dict for {name wire} $estimated {
  if {![dict exists $extracted $name]} continue
  set spef [dict get $extracted $name]
  if {$wire <= 0 || $spef <= 0} continue
  lappend ratios [expr {$spef / $wire}]
  # Nets of more than 10 fF by estimate, where repair acts
  if {$wire > 10e-15} {
    lappend long [expr {$spef / $wire}]
  }
}
if {[llength $ratios] == 0} {
  error "Estimate: no net has wire capacitance in both views"
}
proc quantile {values q} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($q * ([llength $sorted] - 1))}]]
}
foreach {tag values} [list all $ratios "over 10 fF" $long] {
  if {[llength $values] == 0} {
    puts "Estimate: $tag, no nets"
    continue
  }
  puts [format "Estimate: %s, %d nets, extracted over estimated wire capacitance: median %.2f, 90th percentile %.2f" \
    $tag [llength $values] [quantile $values 0.5] [quantile $values 0.9]]
}
set slew_ratios {}
foreach name $long_names {
  set before [dict get $estimated_slews $name]
  set after [dict get $extracted_slews $name]
  if {$before > 0 && $after > 0} {
    lappend slew_ratios [expr {$after / $before}]
  }
}
if {[llength $slew_ratios] == 0} {
  error "Estimate: no net over 10 fF has a load slew in both views"
}
puts [format "Estimate: over 10 fF, %d nets, extracted over estimated worst load slew: median %.2f, 90th percentile %.2f" \
  [llength $slew_ratios] [quantile $slew_ratios 0.5] [quantile $slew_ratios 0.9]]
