# Delta bank changes on the routed design

set block [ord::get_db_block]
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

# Repair against extraction in rounds, until the design is clean. The
# routes of changed nets move hold by several ps, so each round extracts the
# result of the last one. Extraction runs in a session of its own, because it
# drops the router's patches from the database that it runs on.
set database $output_dir/5_route.odb
for {set round 1} {$round <= 3} {incr round} {
  set spef $output_dir/6_eco_$round.spef
  puts "Timing: extracting $database"
  exec openroad -no_splash -threads $::flow_threads << "
    read_db $database
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    exit
  " >& $output_dir/6_eco_${round}_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }

  # Read the constraints again, so that port budgets count from the mean of
  # the extracted tree
  read_sdc $::env(SDC_FILE)
  report_timing_summary 6_eco_$round

  # Stop once the extracted design meets setup, hold, slew and capacitance
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
      && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }

  # Note every net's pins and every cell's master and place
  set nets_before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set nets_before [$net getName] [net_pins $net]
    }
  }
  set cells_before {}
  foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Repair slew, setup and hold against the extracted parasitics. The
  # global-route estimate gave some port nets five times their extracted
  # capacitance, so the route stage saw 53 ps of hold slack on a port path
  # that extraction put at -2.5 ps.
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

  # Buffer at its register each endpoint that is still within the hold
  # margin. The repair gives up on a few paths that have setup to spare
  # (RSZ-0064), and one SRAM input that it left within the margin came out at
  # -1.9 ps once the changed nets were routed and extracted (run F5).
  set short {}
  foreach end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend short [$end pin]
  }
  set index 0
  foreach pin $short {
    puts "Timing: hold buffer at [get_full_name $pin]"
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    incr index
  }

  # Legalize the new and resized cells around the others, which stay put
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Route again every net whose pins changed, or whose cells were resized or moved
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
        && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  puts "Route: [dict size $changed] nets to route again after round $round"
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  if {[dict size $changed] == 0} {
    break
  }
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "Route: [detailed_route_num_drvs] violations after round $round"

  # Write the round's result for the next extraction
  set database $output_dir/6_eco_$round.odb
  write_db $database
}
