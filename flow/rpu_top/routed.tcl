# Modra-RPU top procedures for routing and for changes on a routed design

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, which stops the drop analysis of the bump-fed grid (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Extract a routed database in a session of its own, because extraction
# drops the router's patches from the database that it runs on, and read the
# result at both corners
proc extract_routed {db spef} {
  global output_dir rcx_rules
  puts "Timing: extracting $db"
  exec openroad -no_splash -threads $::flow_threads << "
    read_db $db
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    exit
  " >& [file rootname $spef]_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The file of one corner that estimate_parasitics -spef_file writes: it
# names one file a corner, after the corner
proc global_spef {spef corner} {
  set file [file rootname $spef]_$corner.spef
  if {![file exists $file]} {
    error "Timing: no global-route parasitics $file"
  }
  return $file
}

# Nets that the router's report names in a violation
proc violation_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      dict set nets $name 1
    }
  }
  return [dict keys $nets]
}

# A net by the name that a report gives, escapes and all
proc find_net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# Every net's pins, and every cell's master and place, before a change
proc note_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return $nets
}

proc note_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# A master's footprint: its size and the shapes of every pin. The kit's
# threshold-voltage flavours of one cell share it.
proc master_footprint {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        lappend shapes [$mterm getName] [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] $shapes]
}

# Whether a cell keeps the master that it had, or, where swaps are kept, a
# master of the same footprint
proc same_master {name_before master swaps_kept} {
  if {$name_before eq [$master getName]} {
    return 1
  }
  if {!$swaps_kept} {
    return 0
  }
  set before [[ord::get_db] findMaster $name_before]
  return [expr {$before ne "NULL" && [master_footprint $before] eq [master_footprint $master]}]
}

# Legalize the new and resized cells around the others, which stay put,
# with a site of padding so that none takes the pin access of a neighbour.
# With swaps_kept, a cell swapped for a master of the same footprint stays
# put too.
proc legalize_changed {cells_before {swaps_kept 0}} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [same_master [lindex [dict get $cells_before $name] 0] [$inst getMaster] $swaps_kept]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set free_cells [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    sta::find_instance [$inst getName]
  }]
  if {[llength $free_cells] > 0} {
    set_placement_padding -instances $free_cells -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets whose pins changed, or whose cells were resized or moved, and the
# nets named in router violations, as a dictionary of name and net. With
# swaps_kept, a cell swapped in place for a master of the same footprint
# changes no net.
proc changed_nets {nets_before cells_before drc_nets {swaps_kept 0}} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net])} {
      dict set changed $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]
        && [same_master [lindex [dict get $cells_before $name] 0] [$inst getMaster] $swaps_kept]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach name $drc_nets {
    set net [find_net_named $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed $name $net
    }
  }
  return $changed
}

# Global route, logged, with the overflow that it leaves. The router writes
# its congestion report only when overflow remains, as the route stage's
# converged routes show. The incremental router does not write it to the
# named file: in run T21's second round it ended with congestion (GRT-0115)
# and wrote the report under a file name of one control character. Its log
# decides where no report is found. Returns the overflow, or -1 where the
# router ended with congestion and wrote no report.
proc route_global_logged {tag args} {
  global output_dir report_dir
  set congestion $report_dir/${tag}_congestion.rpt
  file delete -force $congestion
  set grt_log $output_dir/${tag}_global_route.log
  set incremental [expr {"-end_incremental" in $args}]
  if {!$incremental} {
    lappend args -verbose
  }
  utl::teeFileBegin $grt_log
  global_route {*}$args -allow_congestion -congestion_report_file $congestion
  utl::teeFileEnd
  set handle [open $grt_log]
  set text [read $handle]
  close $handle
  set congested [regexp {GRT-0115} $text]

  # A full global route reports its total wire length at its end; a log
  # without it is no evidence of anything
  if {!$incremental && ![regexp {GRT-0018} $text]} {
    error "Route: $tag, the global route's log $grt_log has no total wire length (GRT-0018)"
  }
  if {[file exists $congestion]} {
    set overflow 0
    set handle [open $congestion]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $handle]] {
      incr overflow $count
    }
    close $handle
    puts "Route: $tag, $overflow overflow after its global route, see $congestion"
    return $overflow
  } elseif {$congested} {
    puts "Route: $tag, its global route ended with congestion (GRT-0115) and wrote no report where named, overflow not counted, see $grt_log"
    return -1
  }
  puts "Route: $tag, no congestion report and no GRT-0115 after its global route, so no overflow"
  return 0
}

# Nets that hold a wire, as a dictionary of name and net
proc wired_nets {} {
  set wired {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wired [$net getName] $net
    }
  }
  return $wired
}

# Stop, with their names, where nets that held a wire before a routing
# attempt hold none after it. The nets that an attempt is asked to route are
# those without wires when it starts. The names go to the log and to a file.
proc check_kept_wires {tag attempt wired} {
  global output_dir
  set lost {}
  dict for {name net} $wired {
    if {[$net getWire] eq "NULL"} {
      lappend lost $name
    }
  }
  if {[llength $lost] > 0} {
    set file $output_dir/${tag}_lost_wires.txt
    set handle [open $file w]
    puts $handle [join $lost \n]
    close $handle
    puts "Route: $tag, nets that lost their wires in attempt $attempt: [join $lost { }]"
    error "Route: $tag, attempt $attempt left [llength $lost] of the [dict size $wired] nets that held a wire before it without one, although it was not asked to route them (names in $file)"
  }
  puts "Route: $tag, attempt $attempt kept the wires of all [dict size $wired] nets that held one before it"
}

# Detailed route. After a change the router can stop on a pin that the
# wires around a changed net leave without an access point (DRT-1231); in
# run T17 the pin of an untouched scan flop lost its access in the third
# pass. The router writes the database only at its end, so such a stop
# leaves the database's wires as they were, and the next attempt takes the
# wires off that pin's cell's nets and routes again.
#
# That attempt keeps the guides of every net, and has the router read the
# design again from the database first. The router keeps its own copy of
# the design from one call to the next: in probe D1 on a routed scoreboard,
# an obstruction taken out of the database after the first call still held
# 14 violations through the second, and none once pin_access had cleared
# the copy. Run V4's start 14 retried on the copy that its failed attempt
# left, after an incremental global route, and its first pass read 31,739
# violations, the whole top's count. Each attempt is checked: every net
# that held a wire when it began must hold one after it.
#
# The routing stops after the given passes, because the last few violations
# of run T6 held one tile for over 20 minutes a pass.
proc route_detailed {tag passes} {
  global output_dir report_dir
  set block [ord::get_db_block]
  # The report every four passes shows where a route that stalls short of
  # its last pass leaves its violations (run V3: 283 after passes 21 to 23)
  set route_args [list -output_drc $report_dir/${tag}_drc.rpt -drc_report_iter_step 4 \
    -droute_end_iter $passes -verbose 1]
  for {set attempt 1} {1} {incr attempt} {
    set wired [wired_nets]
    set log $output_dir/${tag}_route$attempt.log
    puts "Route: $tag, routing attempt $attempt, [dict size $wired] nets with wires"
    utl::teeFileBegin $log
    set failed [catch {detailed_route {*}$route_args} message]
    utl::teeFileEnd
    check_kept_wires $tag $attempt $wired
    if {!$failed} {
      puts "Route: $tag, [detailed_route_num_drvs] violations after routing"
      return [detailed_route_num_drvs]
    }
    set handle [open $log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $pins] == 0 || $attempt == 4} {
      error "Route: $tag, the routing stopped ($message), see $log"
    }
    foreach {match pin} $pins {
      set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
      }
      if {$inst eq "NULL"} {
        error "Route: no cell for the pin $pin that the router named"
      }
      puts "Route: $pin has no access point, its cell's nets are routed again"
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    # The router's own copy of the design is that of the failed attempt:
    # pin access analysis clears it and reads the design again, wires and
    # all, from the database
    pin_access
  }
}
