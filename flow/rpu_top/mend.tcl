# Modra-RPU top mending of the routed change
#
# The stage works on any routed change by query. It gives guides to the
# nets that the change added, which the change's routing leaves without
# wire, moves each register whose clock pin hangs on an inner net of the
# tree to the nearest leaf of that net, routes those nets, and swaps in
# place the drivers of pins that the new extraction reads over the slew
# limit. It mends no router violation: a violation that the change's
# routing leaves stays in its report, for the sign-off's routing check.

source [file join [file dirname [file normalize [info script]]] routed.tcl]
source [file join [file dirname [file normalize [info script]]] swaps.tcl]

set mend_passes 20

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

# A net of cell pins in guides of one bend from its driver to each load
proc bend_guides {net} {
  foreach old [$net getGuides] {
    odb::dbGuide_destroy $old
  }
  if {[llength [$net getBTerms]] > 0} {
    error "Route: [$net getName] has a port, which this stage does not route"
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "Route: [$net getName] has no driver or no load"
  }
  foreach load $loads {
    add_bend_guides $net $driver $load
  }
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

# Clock drivers of the registers at ports that are clocked late or early.
# The sign-off holds every register that an input port reaches or that
# reaches an output port to within 5% of the period of the mean arrival at
# all registers, each arrival the mean of its earliest and latest. Run V4's
# start 11 read 11 of 6,664 over at SS, late: the stale queue's key
# registers, 43.3 ps after the mean against 41.65 ps. In this session's
# start 15 the change's SLVT head gate (swap_gates) clocked 79 data port
# head registers early, 46.3 ps before the mean. The arrivals are read at
# the slow corner in a session of its own, since with both corners loaded
# the earliest is the fast one's. Returns each driver of the clock pin of a
# register outside the mean by more than the limit less the guard, with
# faster for a late register and slower for an early one.
proc clock_arrival {cell} {
  set pin [get_pins -of_objects $cell -filter "name == CLK"]
  return [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}

proc port_skew_drivers {guard} {
  set clock [lindex [all_clocks] 0]
  set limit [expr {0.05 * [get_property $clock period]}]
  set cells [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells -trace_arcs enabled]
  lappend cells {*}[get_fanin -to [all_outputs] -startpoints_only -flat -only_cells -trace_arcs enabled]
  set registers {}
  foreach cell $cells {
    if {[string match *DF* [get_property $cell ref_name]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set sum 0.0
  set count 0
  foreach cell [all_registers -cells] {
    if {[regexp {DF|DLL} [get_property $cell ref_name]]} {
      set sum [expr {$sum + [clock_arrival $cell]}]
      incr count
    }
  }
  set mean [expr {$sum / $count}]
  set arrivals {}
  foreach {name cell} $registers {
    lappend arrivals [list [get_pins -of_objects $cell -filter "name == CLK"] [clock_arrival $cell]]
  }
  set drivers {}
  set late 0
  set early 0
  foreach entry $arrivals {
    lassign $entry clock_pin arrival
    if {$arrival > $mean + $limit - $guard} {
      set way faster
      incr late
    } elseif {$arrival < $mean - $limit + $guard} {
      set way slower
      incr early
    } else {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] $way
    }
  }
  puts [format "Timing: %d registers at ports, mean clock arrival of %d registers %.1f ps, %d later than %.1f ps, %d earlier than %.1f ps" \
    [llength $arrivals] $count $mean $late [expr {$mean + $limit - $guard}] $early [expr {$mean - $limit + $guard}]]
  return $drivers
}

if {[info exists ::port_skew_only]} {
  set handle [open $::port_skew_only w]
  puts $handle [port_skew_drivers 3.0]
  close $handle
  return
}
set mend_script [file normalize [info script]]

# The resizer's and placer's moves call back into the global router, which
# must hold the design (see eco.tcl)
global_route -start_incremental
set block [ord::get_db_block]
set to_route {}
set handle [open $report_dir/6_eco_routed_violations.txt]
set count [string trim [read $handle]]
close $handle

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

# Swap the clock drivers of registers at ports in place, one flavour
# faster (RVT to LVT, LVT to SLVT) for late registers and one slower for
# early ones, from a session at the slow corner on the written database and
# its extraction
proc port_skew_session {tag} {
  global output_dir mend_script
  set script $output_dir/${tag}.tcl
  set handle [open $script w]
  puts $handle [list source $::env(FLOW_DIR)/lib/flow.tcl]
  puts $handle [list set ::clock_tree_built 1]
  puts $handle [list open_stage $output_dir/6_eco.odb slow]
  puts $handle [list read_spef $output_dir/6_eco.spef]
  puts $handle [list set ::port_skew_only $output_dir/${tag}_drivers.txt]
  puts $handle [list source $mend_script]
  close $handle
  exec openroad -no_splash -threads $::flow_threads -exit $script >& $output_dir/${tag}.log
  set handle [open $output_dir/${tag}.log]
  foreach line [split [read $handle] \n] {
    if {[string match "Timing: *registers at ports*" $line]} {
      puts "$line ($tag)"
    }
  }
  close $handle
  set handle [open $output_dir/${tag}_drivers.txt]
  set drivers [string trim [read $handle]]
  close $handle
  return $drivers
}
set skew_drivers [port_skew_session 6_eco_port_skew]
set flavours {R L SL}
foreach {name way} $skew_drivers {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] match base flavour]} {
    continue
  }
  set index [expr {[lsearch $flavours $flavour] + ($way eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $flavours]} {
    continue
  }
  set target [[ord::get_db] findMaster ${base}[lindex $flavours $index]]
  if {$target eq "NULL" || ![same_master [[$inst getMaster] getName] $target 1]} {
    continue
  }
  puts "Timing: clock driver $name ([[$inst getMaster] getName]) swapped to [$target getName] in place for port skew ($way)"
  replace_cell $cell [lindex [get_lib_cells */[$target getName]] 0]
  incr swaps
}

# An earlier clock at a register shortens the hold paths that start there,
# and the routing of this stage moves hold by a few ps: the change's hold
# swaps in place run again, over the same extraction
incr swaps [swap_hold $eco_hold_swap_margin 15 $eco_setup_margin]
if {$swaps > 0} {
  write_db $output_dir/6_eco.odb
  # The registers at ports read again after the swaps, for the log
  port_skew_session 6_eco_port_skew_after
}
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco
