# Placement stage

source $::env(FLOW_DIR)/lib/flow.tcl
open_stage $output_dir/2_floorplan.odb slow
set_dont_use $dont_use

# Move the cells whose names match into a box, keeping their order, and
# hold them there while the rest is placed. The placer's own fences
# diverged on this top (GPL-0304 and GPL-0305, run G1), and its inclusive
# regions moved no cell.
proc move_into_region {patterns box} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  if {[llength $cells] == 0} {
    error "Placement: no cell matches the region's patterns $patterns"
  }
  lassign [lmap value $box {ord::microns_to_dbu $value}] left bottom right top

  # The box must lie clear of every partition and macro
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set edge [$inst getBBox]
    if {[$edge xMin] < $right && [$edge xMax] > $left && [$edge yMin] < $top && [$edge yMax] > $bottom} {
      error "Placement: the region ($box) overlaps [$inst getName]"
    }
  }

  # Spread the cells evenly over the box by their rank in x and in y, so
  # that a few cells far from the rest do not crowd the others into a corner
  set count [llength $cells]
  set by_x [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 0]}]]
  set by_y [lsort -integer -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1]}]]
  set rank 0
  foreach entry $by_x {
    dict set new_x [lindex $entry 0] [expr {round($left + ($rank + 0.5) / $count * ($right - $left))}]
    incr rank
  }
  set rank 0
  foreach entry $by_y {
    dict set new_y [lindex $entry 0] [expr {round($bottom + ($rank + 0.5) / $count * ($top - $bottom))}]
    incr rank
  }
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {min([dict get $new_x $inst], $right - $width)}] \
      [expr {min([dict get $new_y $inst], $top - $height)}]
    $inst setPlacementStatus FIRM
  }
  puts "Placement: [llength $cells] cells of $patterns moved into ($box) and held"
  return $cells
}

# Place once without timing and stitch the scan chains by location. The
# stitch edits the database directly, so it must come before the timer
# builds its graph.
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
set held {}
if {[info exists place_regions]} {
  foreach {patterns box} $place_regions {
    lappend held {*}[move_into_region $patterns $box]
  }
}
source scripts/scan_stitch.tcl

# Buffer the ports, so that each is driven or loaded by one cell
buffer_ports -inputs -outputs

# Place again, driven by timing
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven \
  -pad_left 1 -pad_right 1
foreach inst $held {
  $inst setPlacementStatus PLACED
}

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

# Hold the region's cells where legalization put them while the placement
# is improved, since the improver moves cells toward their nets and took
# them out of their box (13.8 um plain under u_bank0 in a probe)
foreach inst $held {
  $inst setPlacementStatus FIRM
}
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
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_timing_summary 3_place
save_stage 3_place
