# Modra-RPU top changes on the routed design

# Give M8 and M9 the extraction rules' resistance. The platform leaves them
# without one, which stops the drop analysis of the bump-fed grid (PSM-0021).
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Keep repair off the kit's weakest cells, as every earlier stage does. The
# finish stage does not set the list, and run T15's repair put 338 HB1xp67
# on long nets, whose routed slews reached 2.8 ns.
set_dont_use $dont_use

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

# Extract the routed top in a session of its own, because extraction drops
# the router's patches from the database that it runs on
set spef $output_dir/5_route.spef
puts "Timing: extracting $output_dir/5_route.odb"
exec openroad -no_splash -threads $::env(NUM_THREADS) << "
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

# Repair slew, setup and hold against the extracted parasitics, hold in
# shift mode too
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)

# Legalize the new and resized cells around the others, which stay put, with
# a site of padding so that none takes the pin access of a neighbour
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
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
puts "Route: [dict size $changed] nets to route again after the repair"
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The routing of the repair also goes on with what the route stage left
# after its 12 passes. It stops after 32, because the last few violations of
# run T6 held one tile for over 20 minutes a pass.
#
# Try the detailed route in a session of its own first. The router can stop
# on a pin that the wires around a changed net leave without an access point
# (DRT-1231), and that error ends the session. It finds pin access before its
# first pass, so one pass shows it. Each such pin's nets are routed again
# too, until the trial passes.
set route_args [list -droute_end_iter 32 -verbose 1]
set trial_args [list -droute_end_iter 1 -verbose 1]
for {set trial 1} {[dict size $changed] > 0} {incr trial} {
  set trial_db $output_dir/6_eco_trial.odb
  write_db $trial_db
  puts "Route: trial $trial of the repair's routing"
  set failed [catch {exec openroad -no_splash -threads $::env(NUM_THREADS) << "
    read_db $trial_db
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route $trial_args
    exit
  " >& $output_dir/6_eco_trial_$trial.log}]
  set handle [open $output_dir/6_eco_trial_$trial.log]
  set log [read $handle]
  close $handle
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {!$failed && [llength $pins] == 0} {
    break
  }
  if {[llength $pins] == 0 || $trial == 4} {
    error "Route: the trial routing of the repair failed, see $output_dir/6_eco_trial_$trial.log"
  }
  global_route -start_incremental
  foreach {match pin} $pins {
    set name $pin
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "Route: no cell for the pin $name that the trial routing named"
    }
    puts "Route: $name has no access point, its cell's nets are routed again"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}
if {[dict size $changed] > 0} {
  detailed_route -output_drc $report_dir/6_eco_drc.rpt {*}$route_args
  puts "Route: [detailed_route_num_drvs] violations after the repair"
}
