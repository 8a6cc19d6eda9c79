# Modra-RPU top: the last changes on the routed engineering change, in a
# stage of its own: the router's violations mended, clock pins moved to
# their leaves, and swaps in place against the extraction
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
# The stage also moves each register that hangs on an inner net of the
# clock tree to the nearest leaf of that net (run F18's port skew; see
# move_inner_clock_pins), and routes the two clock nets with the rest.
#
# A violation of another kind is not mended here and stays in the report.
# The extraction after the mending may read pins over the slew limit where
# the routing moved wires; their drivers are swapped in place to SLVT.
#
# Last, the paths into the partitions' input pins get margins over what the
# partitions' timing views give (link_setup_margin, link_hold_margin), by
# swaps in place, so that flat timing across both levels closes as well:
# SLVT on the paths under the setup margin at SS, RVT on one cell of each
# path under the hold margin at FF. No wire moves. After the swaps the
# session's worst slack read -1,050.7 ps on run T26 (TNS -25,246 ps); a
# probe with the same swaps on run T24's database read -1,050.8 ps where
# the worst path that report_checks found had +21.0 ps, and +21.0 ps once
# the constraints were read again, so the stage reads them again before
# its last report. The finish stage's new session over run T26's database
# read +4.3 ps.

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

# Guides of one bend between two pins of a net, added to its others: M1 to
# M5 at each pin's tile, M3 and M5 in the first pin's column to the second
# pin's row, M2 and M4 along that row
proc add_bend_guides {net from to} {
  lassign [pin_tile $from] sx sy
  lassign [pin_tile $to] tx ty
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
  puts "Route: [$net getName] given guides of one bend from ($sx, $sy) to ($tx, $ty)"
}

# A net of two cell pins in guides of one bend alone
proc bend_guides {net} {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
    error "Route: [$net getName] is not a net of two cell pins"
  }
  add_bend_guides $net [lindex $iterms 0] [lindex $iterms 1]
}

# Registers whose clock pin hangs on an inner net of the tree, one that
# drives the tree's leaf buffers: each is moved to the leaf net of that
# net whose buffer stands nearest, and the leaf net gets guides of one
# bend from its buffer to the register besides its own. Returns the inner
# and leaf nets, whose wires the caller takes out and routes again.
#
# Run F18 read the port skew at one register over its limit (41.655 ps
# against 41.65 ps at SS): u_data_new.u_queue.gen_store[1].slot_data[77]_reg,
# the one register of run T24 on such a net (clknet_2_0_0 of its queue
# slot's gated branch), clocked about 40 ps ahead of the slot's other
# registers, which hang on its leaves. A probe of this move on run T24's
# 6_eco.odb read that register's clock 37.2 ps later at SS, its input hold
# at FF +23.2 ps, and the worst setup and hold unchanged.
proc move_inner_clock_pins {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    set leaves {}
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend leaves $inst
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {[llength $leaves] == 0 || [llength $sinks] == 0} {
      continue
    }
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] rx ry
      set best NULL
      set best_distance 0
      foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $rx) + abs($y - $ry)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      set driver NULL
      foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set leaf_net [$driver getNet]
      $sink disconnect
      $sink connect $leaf_net
      add_bend_guides $leaf_net $driver $sink
      puts "Route: [[$sink getInst] getName] clock pin moved from inner net [$net getName]\
        to leaf net [$leaf_net getName] of [$best getName], [expr {$best_distance / 1000.0}] um away"
      foreach moved [list $net $leaf_net] {
        if {$moved ni $nets} {
          lappend nets $moved
        }
      }
    }
  }
  return $nets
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

# Margins of the paths into the partitions' input pins, over what the top
# reads through the partitions' timing views. Flat timing (both levels'
# netlists and extractions) read the parity links to u_bank3 53.8 ps worse
# than the top did through the bank's view on run T24 (-42.9 against
# +10.9 ps at SS), and a data link to u_bank2 69.7 ps worse (-7.5 against
# +62.2 ps, in a probe with swaps at a 60 ps margin). A view's setup arc is
# one number, taken with an ideal transition at the pin, while the top's
# long link wires reach the pins with transitions up to 128 ps: flat timing
# read 101.3 ps from the last top buffer through the bank's first input
# buffer on the worst link path. Hold at FF read 6 ps worse (-0.8 against
# +5.2 ps).
set link_setup_margin 80
set link_hold_margin 12

# The partitions' input pins but their clocks
proc partition_inputs {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {![string match */clk [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Setup into the partitions: every logic cell of each path at SS under the
# margin goes to its SLVT flavour of the same footprint, in place; a few
# rounds, since a faster cell moves the paths behind it
proc swap_link_setup {ends margin} {
  set swaps 0
  for {set round 1} {$round <= 4} {incr round} {
    set chosen {}
    set count 0
    foreach path [find_timing_paths -path_delay max -corner slow -to $ends -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      incr count
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master]
            || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master match base]} {
          continue
        }
        set target [[ord::get_db] findMaster ${base}SL]
        if {$target ne "NULL" && [same_master $master $target 1]} {
          dict set chosen [get_full_name $cell] [list $cell $target]
        }
      }
    }
    foreach {name choice} $chosen {
      lassign $choice cell target
      replace_cell $cell [lindex [get_lib_cells */[$target getName]] 0]
    }
    puts "Timing: link setup round $round, $count partition inputs under $margin ps at SS, [dict size $chosen] cells swapped to SLVT in place"
    incr swaps [dict size $chosen]
    if {[dict size $chosen] == 0} {
      break
    }
  }
  return $swaps
}

# Hold into the partitions: on each path at FF under the margin, the cell
# (register or logic) whose output has the most setup slack at SS, if that
# is over the setup margin by 15 ps, goes to its RVT flavour of the same
# footprint, in place
proc swap_link_hold {ends margin setup_margin} {
  set swaps 0
  # The port budgets' reference registers keep their cells: the ports'
  # delays hang on their clock pins, which a swap would leave stale (a
  # probe read setup -1,050.8 ps on the ports after one)
  set tried {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    dict set tried [get_full_name [get_cells -of_objects $pin]] 1
  }
  for {set round 1} {$round <= 6} {incr round} {
    # Every path's pins first: a setup query moves the timer's path tables
    set path_pins {}
    foreach path [find_timing_paths -path_delay min -corner fast -to $ends -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
          lappend pins $pin
        }
      }
      lappend path_pins $pins
    }
    set chosen {}
    foreach pins $path_pins {
      set best NULL
      foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set inst [sta::sta_to_db_inst $cell]
        if {[dict exists $tried $name] || $inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master match base]} {
          continue
        }
        set slower [[ord::get_db] findMaster ${base}R]
        if {$slower eq "NULL" || ![same_master $master $slower 1]} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {$slack > $setup_margin + 15 && ($best eq "NULL" || $slack > $best_slack)} {
          set best $name
          set best_cell $cell
          set best_slack $slack
          set best_master $slower
        }
      }
      if {$best ne "NULL"} {
        dict set tried $best 1
        dict set chosen $best [list $best_cell $best_master]
      }
    }
    foreach {name choice} $chosen {
      lassign $choice cell master
      replace_cell $cell [lindex [get_lib_cells */[$master getName]] 0]
    }
    puts "Timing: link hold round $round, [llength $path_pins] partition inputs under $margin ps at FF, [dict size $chosen] cells swapped to RVT in place"
    incr swaps [dict size $chosen]
    if {[dict size $chosen] == 0} {
      break
    }
  }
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
set clock_nets [move_inner_clock_pins]
puts "Route: 6_eco, [llength $clock_nets] clock nets to route again: [lmap net $clock_nets {$net getName}]"
lappend to_route {*}$clock_nets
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
set swaps [swap_slew_drivers]

# The paths into the partitions, with the margins over the views, by swaps
# in place as well; then the slew once more, since an RVT cell drives less
set ends [partition_inputs]
set link_swaps [swap_link_setup $ends $link_setup_margin]
incr link_swaps [swap_link_hold $ends $link_hold_margin $link_setup_margin]
puts "Timing: $link_swaps cells swapped in place on the paths into [llength $ends] partition inputs"
incr swaps $link_swaps
incr swaps [swap_slew_drivers]
if {$swaps > 0} {
  write_db $output_dir/6_eco.odb
}
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco
