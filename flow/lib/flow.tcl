# Flow procedures

source $::env(FLOW_DIR)/lib/kit.tcl
source $::env(FLOW_DIR)/$::env(BLOCK)/setup.tcl
set output_dir $::env(OUTPUT_DIR)
set report_dir $output_dir/reports
file mkdir $report_dir

# Every stage of a level runs at the level's own thread count, whatever the
# caller asks for, because the placer's and routers' results depend on it
set_thread_count $flow_threads

# The kit's Liberty has output-pin timing groups that OpenSTA ignores
suppress_message STA 1212

# Pins are placed on purpose off their nominal spot, onto a track
suppress_message PPL 70

# The kit's fast RVT SIMPLE Liberty has a few XOR and half-adder arcs that the
# slow one lacks, so every two-corner session reports them
suppress_message STA 1111

# Read cell and macro LEF, for a netlist that has no database yet
proc read_physical_views {} {
  global tech_lef vt_list macros
  read_lef $tech_lef
  foreach vt $vt_list {
    read_lef [kit_cell_lef $vt]
  }
  foreach macro $macros {
    read_lef [kit_macro_lef $macro]
  }
  foreach view [block_views lef] {
    read_lef $view
  }
}

# Read Liberty for the given corners; macros have a typical view only
proc read_timing_views {corners} {
  global vt_list macros
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set corner_args {}
    if {[llength $corners] > 1} {
      set corner_args [list -corner $corner]
    }
    foreach vt $vt_list {
      foreach lib [kit_cell_libs $vt $corner] {
        read_liberty {*}$corner_args $lib
      }
    }
    foreach macro $macros {
      read_liberty {*}$corner_args [kit_macro_lib $macro]
    }
    foreach view [block_views lib $corner] {
      read_liberty {*}$corner_args $view
    }
  }
}

# Views of the hardened blocks that this level instantiates
proc block_views {kind {corner slow}} {
  global black_boxes
  set views {}
  foreach box $black_boxes {
    set folder $::env(BLOCK_VIEWS)/$box
    if {$kind eq "lef"} {
      lappend views $folder/$box.lef
    } else {
      lappend views $folder/${box}_$corner.lib
    }
  }
  return $views
}

# Open a stage's database with its constraints and wire parasitics
proc open_stage {database corners} {
  global rc_script signal_layers clock_layers
  read_timing_views $corners
  read_db $database
  read_sdc $::env(SDC_FILE)
  source $rc_script
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Area of all instances, or of those whose master matches a pattern
proc instance_area {{pattern *}} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $pattern [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double($area) / $dbu / $dbu}]
}

# Cell counts, threshold voltage shares and utilization
proc report_cells {file} {
  set block [ord::get_db_block]
  set counts {macros 0 taps 0 fill 0 cells 0 flops 0 buffers 0 LVT 0 RVT 0 SLVT 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[$master isFiller] || [string match DECAP* $name] || [string match FILLER* $name]} {
      dict incr counts fill
    } else {
      dict incr counts cells
      if {[$master isSequential]} {
        dict incr counts flops
      }
      if {[string match BUFx* $name] || [string match HB* $name]} {
        dict incr counts buffers
      }
      switch -glob $name {
        *_ASAP7_75t_L {dict incr counts LVT}
        *_ASAP7_75t_R {dict incr counts RVT}
        *_ASAP7_75t_SL {dict incr counts SLVT}
      }
    }
  }

  set core [$block getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set fill_area [expr {[instance_area FILLER*] + [instance_area DECAP*]}]
  set used_area [expr {[instance_area] - $fill_area}]
  set cells [dict get $counts cells]

  set handle [open $file w]
  puts $handle [format "%-24s %d" "standard cells" $cells]
  puts $handle [format "%-24s %d" "sequential cells" [dict get $counts flops]]
  puts $handle [format "%-24s %d" "buffers" [dict get $counts buffers]]
  puts $handle [format "%-24s %d" "macros" [dict get $counts macros]]
  puts $handle [format "%-24s %d" "tap cells" [dict get $counts taps]]
  foreach vt {LVT RVT SLVT} {
    set share [expr {$cells > 0 ? 100.0 * [dict get $counts $vt] / $cells : 0}]
    puts $handle [format "%-24s %d (%.1f%%)" "$vt cells" [dict get $counts $vt] $share]
  }
  puts $handle [format "%-24s %.1f um2" "core area" $core_area]
  puts $handle [format "%-24s %.1f um2" "macro area" [instance_area fake*]]
  puts $handle [format "%-24s %.1f%%" "utilization" [expr {100.0 * $used_area / $core_area}]]
  close $handle
  puts [format "Cells: %d standard cells, %d macros, %d taps, SLVT %.1f%%, utilization %.1f%%" \
    $cells [dict get $counts macros] [dict get $counts taps] \
    [expr {$cells > 0 ? 100.0 * [dict get $counts SLVT] / $cells : 0}] [expr {100.0 * $used_area / $core_area}]]
}

# Setup timing summary and the worst paths at the loaded corner
proc report_timing_summary {stage} {
  global report_dir
  set file $report_dir/${stage}_timing.txt
  report_worst_slack -max > $file
  report_tns >> $file
  report_worst_slack -min >> $file
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set handle [open $file a]
  puts $handle "slew violations $slew\ncapacitance violations $capacitance"
  close $handle
  report_check_types -max_slew -max_capacitance -violators > $report_dir/${stage}_electrical.txt
  puts [format "Timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] $slew $capacitance]
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input fanout} -digits 1 > $report_dir/${stage}_paths.txt
}

# Write the stage's database and its short reports
proc save_stage {stage} {
  global output_dir report_dir

  # Connect the supply pins of cells added since the grid was built
  global_connect
  report_cells $report_dir/${stage}_cells.txt
  write_db $output_dir/$stage.odb.partial
  file rename -force $output_dir/$stage.odb.partial $output_dir/$stage.odb
}
