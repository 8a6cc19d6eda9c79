# Ordering scoreboard changes on the routed design

# Extract the routed scoreboard in a session of its own, because extraction drops
# the router's patches from the database that it runs on
set spef $output_dir/5_route.spef
puts "Timing: extracting $output_dir/5_route.odb"
exec openroad -no_splash -threads $::flow_threads << "
  read_db $output_dir/5_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
  exit
" >& $output_dir/5_route_extract.log
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Read the constraints again, so that port budgets count from the mean of
# the extracted tree
read_sdc $::env(SDC_FILE)
report_timing_summary 5_route_extracted

# Note every net's pins and every cell's master and place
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

# Repair slew, setup and hold against the extracted parasitics. Routing
# left nine loads of one repeated net over the 320 ps slew limit, which the
# global-route estimate had not shown.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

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

# Pad the new and resized cells by a site, so that none takes the pin access
# of a neighbour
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

# Route every net again once anything changed. With only the changed nets
# destroyed, and then with their cells' neighbours' nets as well, the router
# stopped on a scan enable pin that routed wires around it left without an
# access point (DRT-1231 on g_row[34].stripe[19]_reg/SE).
if {[dict size $changed] > 0} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "Route: [dict size $changed] nets to route again after the repair"
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

if {[dict size $changed] > 0} {
  detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "Route: [detailed_route_num_drvs] violations after the repair"
}
