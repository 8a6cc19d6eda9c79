# Flat timing across the levels

# Run from the project's root:
#   sta -no_splash -exit scripts/flat_timing.tcl
# FLAT_TOP, FLAT_MODES, FLAT_CORNERS, FLAT_BUILD, FLAT_STAGE (BUILD/LEVEL/STAGE.v
# and .spef), FLAT_SDC and FLAT_OUTPUT change the inputs, and FLAT_THREADS the
# threads that the sessions share. FLAT_SKIP_SPEF names partition copies whose
# SPEF is not read, which the annotation check must then catch, and
# FLAT_ESTIMATE=1 accepts missing SPEF or clock tree.

set top rpu_top
set stage 6_final
set build build
set modes {func shift}
set corners {slow fast}
set threads 4
set skipped {}
set output_dir build/checks/flat_timing
foreach {name variable} {FLAT_TOP top FLAT_STAGE stage FLAT_BUILD build FLAT_MODES modes
                         FLAT_CORNERS corners FLAT_THREADS threads FLAT_SKIP_SPEF skipped
                         FLAT_OUTPUT output_dir} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $output_dir

# Run each mode and corner in a session of its own, because a second corner
# in one session mixes the corners' clock latencies. Sessions run side by
# side as far as the thread count allows.
if {![info exists ::env(FLAT_MODE)]} {
  set queue {}
  foreach mode $modes {
    foreach corner $corners {
      lappend queue [list $mode $corner]
    }
  }
  set jobs [expr {max(1, min($threads, [llength $queue]))}]
  set session_threads [expr {max(1, $threads / $jobs)}]
  set started [clock seconds]
  set running {}
  set failed 0
  set summary {}
  while {[llength $queue] > 0 || [llength $running] > 0} {
    # Start sessions up to the job count
    while {[llength $queue] > 0 && [llength $running] < $jobs} {
      set queue [lassign $queue session]
      lassign $session mode corner
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $output_dir/${mode}_$corner.log
      puts "Flat timing: $top, mode $mode, corner $corner, $session_threads thread(s)"
      set channel [open "|sta -threads $session_threads -no_splash -exit [info script] >& $log" w]
      lappend running [list $mode $corner $log $channel]
    }

    # Wait for the oldest session and show its results
    set running [lassign $running session]
    lassign $session mode corner log channel
    set status [catch {close $channel}]
    set handle [open $log]
    set lines [split [read $handle] "\n"]
    close $handle
    set results [lsearch -all -inline -regexp $lines {^(PASS|FAIL|ESTIMATE|Note|Error|Parasitics|Setup|Hold|Failing|Flat timing: port)}]
    puts [join $results "\n"]
    if {$status != 0 || [lsearch -regexp $lines {^(PASS|ESTIMATE) }] < 0} {
      incr failed
      lappend summary "FAIL $mode/$corner"
    } else {
      lappend summary "[lindex [lsearch -inline -regexp $lines {^(PASS|ESTIMATE) }] 0] $mode/$corner"
    }
  }
  puts "Flat timing: [join $summary {, }] ([expr {[clock seconds] - $started}] s)"
  exit [expr {$failed > 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set estimate [expr {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)}]
source flow/lib/kit.tcl

# Partitions of the top, by instance
set copies {}
if {$top eq "rpu_top"} {
  set copies {u_scoreboard rpu_scoreboard u_bank0 rpu_bank u_bank1 rpu_bank u_bank2 rpu_bank u_bank3 rpu_bank}
}
set levels [lsort -unique [concat $top [dict values $copies]]]

# Level of a pin or net by its path: a partition copy or the top
proc level_of {name} {
  set instance [lindex [split $name /] 0]
  if {[dict exists $::copies $instance] && $instance ne $name} {
    return $instance
  }
  return $::top
}

# The words '-clock CLOCK -reference_pin PIN' for the register of the top
# nearest the mean clock arrival at the top's registers, as at_mean_arrival
# gives them at the top alone (its rule, on the top's registers only); the
# mean over every register is shown beside it
proc flat_top_reference {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] != 1} {
    error "flat_top_reference: [dict size $means] corners or an ideal clock, where this session has one propagated"
  }
  set times {}
  dict for {pin corners} $pins {
    if {[level_of [sta::get_full_name $pin]] eq $::top} {
      lappend times [lindex [dict values $corners] 0]
    }
  }
  if {[llength $times] == 0} {
    error "flat_top_reference: no register of $::top on $name"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set ranked {}
  dict for {pin corners} $pins {
    set label [sta::get_full_name $pin]
    if {[level_of $label] ne $::top} {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    lappend ranked [list [expr {abs([lindex [dict values [dict get $rising $name]] 0] - $mean)}] $label $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  puts [format "Flat timing: port reference %s, mean arrival at the top's %d registers %.1f ps (at all %d registers %.1f ps)" \
    $label [llength $times] [expr {$mean * 1e12}] [dict size $pins] [expr {[lindex [dict values $means] 0] * 1e12}]]
  return [list -clock $name -reference_pin $pin]
}

set flat_hooks 0
set flat_references 0
proc flat_reference_hook {command code result operation} {
  if {$code == 0 && [string match */signoff/sdc.tcl [lindex $command end]]} {
    proc ::at_mean_arrival {clock} {
      incr ::flat_references
      return [flat_top_reference $clock]
    }
    incr ::flat_hooks
  }
}

if {[catch {
  # Cells at this corner, and the SRAMs' typical views
  foreach vt {LVT RVT SLVT} {
    foreach lib [kit_cell_libs $vt $corner] {
      read_liberty $lib
    }
  }
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    read_liberty [kit_macro_lib $macro]
  }

  # Netlists of every level, linked flat
  foreach level $levels {
    set netlist $build/$level/$stage.v
    if {![file exists $netlist]} {
      error "no netlist $netlist"
    }
    puts "Flat timing: netlist $netlist"
    read_verilog $netlist
  }
  link_design $top

  # Parasitics: the top's own, then each partition's once for every copy.
  # Read the top first and every file without -name or -corner, so that all
  # go into one parasitic set. A partition's port net then joins the top's
  # network of the same net at the partition pin, whereas a top read after
  # the partitions replaces each joined network by the top's half.
  # The ASAP7 kit has one set of extraction rules, so the slow corner's
  # maximum RC and the fast corner's minimum RC are the same SPEF.
  set missing {}
  set spef $build/$top/$stage.spef
  if {[file exists $spef]} {
    puts "Flat timing: parasitics $spef"
    read_spef $spef
  } else {
    lappend missing "SPEF $spef"
  }
  dict for {instance level} $copies {
    set spef $build/$level/$stage.spef
    if {$instance in $skipped} {
      puts "Flat timing: parasitics $spef skipped on $instance"
    } elseif {[file exists $spef]} {
      puts "Flat timing: parasitics $spef on $instance"
      read_spef -path $instance $spef
    } else {
      lappend missing "SPEF $spef on $instance"
    }
  }

  # Read the drivers that lack parasitics, or parasitics to some of their loads
  set annotation $output_dir/${mode}_${corner}_annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set section ""
  set listed(unannotated) {}
  set listed(partial) {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line match found(unannotated)]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line match found(partial)]} {
      set section partial
    } elseif {$section ne "" && [regexp {^ (\S+)$} $line match name]} {
      lappend listed($section) $name
    }
  }
  close $handle
  foreach section {unannotated partial} {
    if {![info exists found($section)] || $found($section) != [llength $listed($section)]} {
      error "cannot read $annotation"
    }
  }

  # Count them on each level. An output that drives no load (a clock tree's
  # dummy load, a tie buffer, an unused SRAM bit) has no wire to annotate,
  # so it is counted apart and does not fail the check.
  foreach level [concat $top [dict keys $copies]] {
    set count($level,bare) 0
    set count($level,partial) 0
    set count($level,idle) 0
  }
  foreach name $listed(unannotated) {
    set loaded 0
    foreach vertex [[sta::find_pin $name] vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
          set loaded 1
        }
      }
      $edges finish
    }
    incr count([level_of $name],[expr {$loaded ? "bare" : "idle"}])
  }
  foreach name $listed(partial) {
    incr count([level_of $name],partial)
  }
  set unannotated 0
  set worst_levels {}
  foreach level [concat $top [dict keys $copies]] {
    set nets [llength [get_nets -quiet [expr {$level eq $top ? "*" : "$level/*"}]]]
    set name [expr {[dict exists $copies $level] ? "$level ([dict get $copies $level])" : $level}]
    puts [format "Parasitics %s/%s %s: %d of %d nets without parasitics, %d with loads missing, %d outputs that drive no load" \
      $mode $corner $name $count($level,bare) $nets $count($level,partial) $count($level,idle)]
    set level_count [expr {$count($level,bare) + $count($level,partial)}]
    if {$level_count > 0} {
      incr unannotated $level_count
      lappend worst_levels "$level $level_count"
    }
  }

  # Every SPEF read must leave no net without parasitics. With a file
  # missing, only an estimate may go on.
  if {$unannotated > 0} {
    set message "$unannotated nets without complete parasitics ([join $worst_levels {, }]; list in $annotation)"
    if {[llength $missing] > 0} {
      set message "no [join $missing {, no }], $message"
    }
    if {[llength $missing] == 0 || !$estimate} {
      error $message
    }
    lappend missing "parasitics on $unannotated nets"
  }

  # Constraints of the top in this mode, with the propagated clock once the
  # tree is built (stage 4 on)
  set ::clock_tree_built [expr {[regexp {^(\d+)_} $stage match number] && $number >= 4}]
  if {!$::clock_tree_built} {
    lappend missing "clock tree (ideal clock)"
  }
  set sdc constraints/${top}_$mode.sdc
  if {[info exists ::env(FLAT_SDC)]} {
    set sdc $::env(FLAT_SDC)
  }
  puts "Flat timing: constraints $sdc"

  # The top's port budgets count from the mean clock arrival at the top's
  # registers, and its hand-off names the register nearest that mean. In
  # this flat session at_mean_arrival would take the mean over every
  # register, the partitions' too, and so move the reference of every
  # port. Wherever the constraints source the sign-off's SDC procedures,
  # at_mean_arrival is then replaced by flat_top_reference, the same rule
  # over the top's registers alone.
  trace add execution source leave flat_reference_hook
  read_sdc $sdc
  trace remove execution source leave flat_reference_hook
  puts "Flat timing: at_mean_arrival replaced after $::flat_hooks sourcing(s) of the SDC procedures, called $::flat_references time(s)"

  # The partitions' SRAMs have a typical view only, so their arcs get the
  # partitions' 10% derate here as well
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }

  # Slack, failing endpoints and the worst paths
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set endpoints [sta::endpoint_count]
  puts [format "Setup %s/%s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
    $mode $corner $setup_wns $setup_tns [sta::endpoint_violation_count max] $endpoints]
  puts [format "Hold %s/%s: WNS %.1f ps, TNS %.1f ps, %d of %d endpoints failing" \
    $mode $corner $hold_wns $hold_tns [sta::endpoint_violation_count min] $endpoints]
  set paths $output_dir/${mode}_${corner}_paths.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

  # Sort the failing endpoints by the levels that their worst path crosses.
  # A path's pins run back from the endpoint into the launch clock's tree,
  # so its data part ends at the next register clock pin or port.
  foreach {delay check} {max setup min hold} {
    array unset failing
    array unset worst
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 \
                        -endpoint_path_count 1 -slack_max 0] {
      set slack [expr {[$path_end slack] * 1e12}]
      if {$slack >= 0} {
        continue
      }
      set pins [[$path_end path] pins]
      set route [list [level_of [get_full_name [lindex $pins 0]]]]
      foreach pin [lrange $pins 1 end] {
        set from [get_full_name $pin]
        set level [level_of $from]
        if {[lindex $route 0] ne $level} {
          set route [linsert $route 0 $level]
        }
        if {[$pin is_top_level_port] || [get_property $pin is_register_clock]} {
          break
        }
      }
      set route [join $route " > "]
      incr failing($route)
      if {![info exists worst($route)] || $slack < [lindex $worst($route) 0]} {
        set worst($route) [list $slack $from [get_full_name [$path_end pin]]]
      }
    }
    set order [lsort -real -index 1 [lmap route [array names worst] {list $route [lindex $worst($route) 0]}]]
    foreach entry $order {
      set route [lindex $entry 0]
      lassign $worst($route) slack from to
      puts [format "Failing %s %s/%s: %s, %d endpoint%s, worst %.1f ps from %s to %s" \
        $check $mode $corner $route $failing($route) [expr {$failing($route) == 1 ? "" : "s"}] $slack $from $to]
    }
  }
} message]} {
  puts "FAIL $mode/$corner: $message"
  exit 1
}

set figures [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
puts "Flat timing: $mode/$corner: $figures, paths in $paths"
if {[llength $missing] > 0} {
  puts "Note: no [join $missing {, no }], so the figures are estimates"
}
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL $mode/$corner: $figures"
  exit 1
}
if {[llength $missing] > 0} {
  if {$estimate} {
    puts "ESTIMATE $mode/$corner: $figures"
    exit 0
  }
  puts "FAIL $mode/$corner: parasitics or clock tree missing"
  exit 1
}
puts "PASS $mode/$corner: $figures"
