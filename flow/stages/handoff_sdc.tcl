# Hand-off constraints of one mode

source $::env(FLOW_DIR)/lib/flow.tcl
set level_dir $::env(HANDOFF_LEVEL_DIR)
set mode $::env(HANDOFF_MODE)
set written $level_dir/${design}_$mode.sdc
set corners {slow typical fast}

# Read the level's SPEF at every corner
proc read_parasitics {} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
  }
}

# Worst setup and hold slack and total negative slack at each corner
proc slack_figures {} {
  global corners
  set figures {}
  foreach corner $corners {
    foreach side {max min} {
      lappend figures [format "%s %s worst %.2f total %.2f" $corner $side \
        [sta::worst_slack -corner $corner -$side] [sta::total_negative_slack -corner $corner -$side]]
    }
  }
  return $figures
}

if {$::env(HANDOFF_STEP) eq "write"} {

  # Resolve the budgets on the built tree. The SPEF is read again after the
  # constraints, because a port load set after it is timed wrongly until then.
  read_timing_views $corners
  read_db $::env(HANDOFF_DB)
  read_parasitics
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  read_parasitics
  write_sdc -no_timestamp $written
  puts "Handoff: $written"

  # Record the reference register against the mean arrival at each corner
  set handle [open $report_dir/handoff_$mode.txt w]
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock label
    lassign [::clock_arrival::measure $clock] name pins means
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner [dict keys $means] {
      set pin_ps [expr {1e12 * [dict get $arrivals $clock $corner]}]
      set mean_ps [expr {1e12 * [dict get $means $corner]}]
      puts $handle [format "reference %s %s %s pin %.1f mean %.1f" $clock $label $corner $pin_ps $mean_ps]
      puts [format "Handoff: %s at %s, reference %s %.1f ps, mean arrival %.1f ps" $mode $corner $label $pin_ps $mean_ps]
    }
  }
  foreach line [slack_figures] {
    puts $handle "slack $line"
  }
  close $handle

} else {

  # Read the written file alone, in a session that never sourced the
  # sign-off helper, and time the layout by it
  set handle [open $written]
  set text [read $handle]
  close $handle
  foreach word {sdc.tcl at_mean_arrival mean_clock_arrival} {
    if {[string first $word $text] >= 0} {
      error "Handoff: $written still names $word"
    }
  }
  if {[regexp -line {^\s*source\s} $text]} {
    error "Handoff: $written sources another file"
  }
  if {[info commands at_mean_arrival] ne ""} {
    error "Handoff: the sign-off helper is loaded in the check session"
  }
  read_timing_views $corners
  read_db $::env(HANDOFF_DB)
  read_sdc $written
  read_parasitics

  # Compare with the figures of the session that wrote it
  set handle [open $report_dir/handoff_$mode.txt]
  set expected {}
  foreach line [split [read $handle] \n] {
    if {[regsub {^slack } $line {} figure]} {
      lappend expected $figure
    }
  }
  close $handle
  set measured [slack_figures]
  if {![llength $expected] || $expected ne $measured} {
    puts "Handoff: with the original constraints\n  [join $expected "\n  "]"
    puts "Handoff: with $written\n  [join $measured "\n  "]"
    error "Handoff: $written times the layout differently from the constraints that it came from"
  }
  puts "Handoff: $written times the layout as its source does, [llength $measured] figures"
}
