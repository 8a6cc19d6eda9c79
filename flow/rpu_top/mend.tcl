# Modra-RPU top: mending of the router violations that the engineering
# change's routing leaves, in a stage of its own
#
# Run T24's routing of the change left 2 violations after 32 passes, at the
# places where run T23 had left them, both in the band under the notch's
# corner:
#
# - An M4 wire beside a VSS via stack: the stacks from the M2 rails to the
#   M5 straps put an M4 landing on each rail at each strap, which blocks
#   two M4 tracks there. The wire of net34176 runs 15 um along one of them
#   and passes 1 nm from one landing.
# - An M2 turn 13 nm from the notch's routing keep-out: the band's nets from
#   the parity pins on the notch's west edge run south in the columns beside
#   the edge, and net28000, from a hold buffer beside the edge 13 um north
#   of the corner to one below it, takes the last M3 track and turns onto
#   M2 at its top.
#
# Probes on run T24's routed database, each a session of its own: routing
# the 2 nets again in wider guides, or with every net within 0.3 um,
# 0.5 um or 3 um of the violations, came back to them or began at
# thousands of violations; new guides for net28000 away from the edge, or
# the edge's last M3 track blocked, sent it back to the edge or left 9
# shorts in the columns. What served, in one session of 7 threads:
#
# - The via stack at the M4 violation comes out: its VIA23, M3 landing,
#   VIA34 and VIA45 on the one rail at the one strap. The rail keeps its
#   stacks at every other strap, 4.3 um apart on each side, and the wire
#   stays as routed.
# - The hold buffer north of the corner on the violating net moves below
#   the corner (legalized around every other cell, which stay put), and
#   its two nets are routed again in guides of one bend, vertical first.
#
# A violation of another kind is not mended here and stays in the report.
# The extraction after the mending may read pins over the slew limit where
# the routing moved wires; their drivers are swapped in place to SLVT.

source [file join [file dirname [file normalize [info script]]] routed.tcl]

# The router's result depends on its thread count: the mending that served
# ran at 7
set mend_threads 7
set mend_passes 20

# The notch's routing keep-out: the block obstruction on M2
proc keep_out_box {} {
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M2"} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "Route: no routing keep-out on M2"
}

# The violations of a router report: kind, sources, layer and box in
# database units
proc violations {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $report]
  set text [read $handle]
  close $handle
  set found {}
  foreach {match kind sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    lappend found [list $kind $sources $layer \
      [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
  }
  return $found
}

# Take out the power via stack whose landing a violation touches: the
# small via of the supply net (under 0.2 um both ways) beside the
# violation, and every small shape of that net within it (the stack's
# vias and its M3 landing; at most 4)
proc remove_via_stack {supply box} {
  lassign $box x1 y1 x2 y2
  set block [ord::get_db_block]
  set net [$block findNet $supply]
  set landing {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape xMax] - [$shape xMin] < 200 && [$shape yMax] - [$shape yMin] < 200
          && [$shape xMax] >= $x1 && [$shape xMin] <= $x2
          && [$shape yMax] >= $y1 - 30 && [$shape yMin] <= $y2 + 30} {
        set landing [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {$landing eq {}} {
    error "Route: no $supply via beside the violation at $box"
  }
  lassign $landing lx1 ly1 lx2 ly2
  set shapes {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape xMax] - [$shape xMin] < 200 && [$shape yMax] - [$shape yMin] < 200
          && [$shape xMin] >= $lx1 - 20 && [$shape xMax] <= $lx2 + 20
          && [$shape yMin] >= $ly1 - 20 && [$shape yMax] <= $ly2 + 20} {
        lappend shapes $shape
      }
    }
  }
  if {[llength $shapes] > 4} {
    error "Route: [llength $shapes] shapes of $supply beside the violation at $box, where one stack has 4"
  }
  set removed {}
  foreach shape $shapes {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getBlockVia]
      }
      set what [$via getName]
    } else {
      set what [[$shape getTechLayer] getName]
    }
    lappend removed "$what at [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    odb::dbSBox_destroy $shape
  }
  puts "Route: $supply via stack taken out beside the violation at $box: [join $removed {; }]"
}

proc guide {net layer via x1 y1 x2 y2 {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
    [odb::Rect x $x1 $y1 $x2 $y2] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}

# The routing tile of a pin
proc pin_tile {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [expr {$x / 570 * 570}] [expr {$y / 570 * 570}]]
}

# Guides of one bend for a net of two pins: M1 to M5 at each pin's tile, M3
# and M5 in the first pin's column to the second pin's row, M2 and M4 along
# that row
proc bend_guides {net} {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    error "Route: [$net getName] is not a net of two cell pins"
  }
  lassign [pin_tile [lindex $iterms 0]] sx sy
  lassign [pin_tile [lindex $iterms 1]] tx ty
  foreach {x y} [list $sx $sy $tx $ty] {
    guide $net M1 M2 $x $y [expr {$x + 570}] [expr {$y + 570}] 1
    foreach {layer via} {M2 M3 M3 M4 M4 M5} {
      guide $net $layer $via $x $y [expr {$x + 570}] [expr {$y + 570}]
    }
  }
  set y1 [expr {min($sy, $ty)}]
  set y2 [expr {max($sy, $ty) + 570}]
  guide $net M3 M3 $sx $y1 [expr {$sx + 570}] $y2
  guide $net M5 M5 $sx $y1 [expr {$sx + 570}] $y2
  foreach {layer via} {M2 M3 M3 M4 M4 M5} {
    guide $net $layer $via $sx $ty [expr {$sx + 570}] [expr {$ty + 570}]
  }
  set x1 [expr {min($sx, $tx)}]
  set x2 [expr {max($sx, $tx) + 570}]
  guide $net M2 M2 $x1 $ty $x2 [expr {$ty + 570}]
  guide $net M4 M4 $x1 $ty $x2 [expr {$ty + 570}]
  puts "Route: [$net getName] in guides of one bend from ($sx, $sy) to ($tx, $ty)"
}

# Move the cell of a net that stands beside the keep-out's west edge north
# of its corner to six rows below the corner, legalized around every other
# cell; returns its nets
proc move_below_corner {net keep_out} {
  lassign $keep_out kx1 ky1 kx2 ky2
  set block [ord::get_db_block]
  set inst NULL
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    if {$x < $kx1 && $y >= $ky1} {
      set inst [$iterm getInst]
    }
  }
  if {$inst eq "NULL"} {
    error "Route: no cell of [$net getName] beside the keep-out north of its corner"
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set before [$inst getLocation]
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  $inst setLocation [lindex $before 0] [expr {($ky1 / $row_height - 6) * $row_height}]
  set_placement_padding -instances [sta::find_instance [$inst getName]] -left 1 -right 1
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "Route: [$inst getName] moved from $before to [$inst getLocation]"
  set nets {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && ![$other isSpecial]} {
      lappend nets $other
    }
  }
  return $nets
}

# Drivers of the pins over the slew limit, a dictionary of name and cell
# (as eco.tcl's, which this stage does not source since it runs the change)
proc slew_drivers {report} {
  report_check_types -max_slew -violators > $report
  set handle [open $report]
  set text [read $handle]
  close $handle
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line match name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "Timing: no pin $name of the slew report"
    }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return $drivers
}

# Slew that the routing leaves: the driver of each pin over the limit is
# swapped in place for its SLVT flavour where that has the same footprint,
# so that no wire moves and the extraction stays true; a few rounds
proc swap_slew_drivers {} {
  global report_dir
  set swaps 0
  for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
    set drivers [slew_drivers $report_dir/6_eco_mend_slew_round$round.txt]
    set swapped 0
    foreach {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] match base]} {
        continue
      }
      set target [[ord::get_db] findMaster ${base}SL]
      if {$target eq "NULL" || ![same_master [[$inst getMaster] getName] $target 1]} {
        continue
      }
      puts "Timing: $name ([[$inst getMaster] getName]) swapped to [$target getName] in place for slew"
      replace_cell $cell [lindex [get_lib_cells */[$target getName]] 0]
      incr swapped
    }
    incr swaps $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts "Timing: $swaps drivers swapped to SLVT in place for slew, [sta::max_slew_violation_count] pins over the limit left"
  return $swaps
}

set_thread_count $mend_threads
set handle [open $report_dir/6_eco_routed_violations.txt]
set count [string trim [read $handle]]
close $handle
set found {}
if {$count > 0} {
  set found [violations $report_dir/6_eco_routed_drc.rpt]
  if {[llength $found] != $count} {
    error "Route: [llength $found] violations read from the report, the router counted $count"
  }
}

# The resizer's and placer's moves call back into the global router, which
# must hold the design (see eco.tcl)
global_route -start_incremental
set block [ord::get_db_block]
set keep_out [keep_out_box]
set to_route {}
set mended 0
foreach violation $found {
  lassign $violation kind sources layer box
  if {[regexp {net:(VSS|VDD)\M} $sources match supply] && $layer eq "M4"} {
    remove_via_stack $supply $box
    incr mended
  } elseif {[string match *obstruction* $sources] && [regexp {net:(\S+)} $sources match name]} {
    foreach net [move_below_corner [find_net_named $name] $keep_out] {
      bend_guides $net
      lappend to_route $net
    }
    incr mended
  } else {
    puts "Route: $kind on $layer at $box ($sources) is not of a kind that this stage mends"
  }
}
puts "Route: 6_eco, $mended of [llength $found] violations mended, [llength $to_route] nets to route again"

# Nets that the change added hold no guides: the global router, run in a
# session of its own, routes none of the nets that it is given (a probe:
# GRT-0009, 0 nets), and the detailed router leaves a net without guides
# unrouted, as it left run T24's 2 new hold buffer nets. Each gets guides
# of one bend.
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && $net ni $to_route} {
    bend_guides $net
    lappend to_route $net
    lappend unrouted [$net getName]
  }
}
puts "Route: 6_eco, [llength $unrouted] nets without wire or guides: $unrouted"
foreach net $to_route {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report $report_dir/6_eco_routed_drc.rpt
if {[llength $to_route] > 0} {
  set count [route_detailed 6_eco_mend $mend_passes]
  set report $report_dir/6_eco_mend_drc.rpt
}
puts "Route: 6_eco, $count router violations left (report $report)"
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
puts "Route: 6_eco, [llength $open_nets] nets of two or more pins without wire: $open_nets"

write_db $output_dir/6_eco.odb
extract_routed $output_dir/6_eco.odb $output_dir/6_eco.spef
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco_mended

# The routing of the change and of the mending moves wires that the change
# did not repair against: in run T24 the first mending read 13 pins over
# the slew limit (worst 329.4 ps) on a link select copy that drives 66
# pins. A swap in place keeps every wire, so the database is written again
# over the same extraction.
if {[swap_slew_drivers] > 0} {
  write_db $output_dir/6_eco.odb
}
report_timing_summary 6_eco
