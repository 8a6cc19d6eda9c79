# Flat timing across the levels

# Run from the project's root:
#   sta -no_splash -exit scripts/flat_timing.tcl
# FLAT_TOP, FLAT_MODES, FLAT_BUILD, FLAT_STAGE (BUILD/LEVEL/STAGE.v and .spef)
# and FLAT_SDC change the inputs, and FLAT_ESTIMATE=1 accepts missing SPEF or
# clock tree.

set top rpu_top
set stage 6_final
set build build
set modes {func shift}
set corners {slow fast}
set output_dir build/checks/flat_timing
foreach {name variable} {FLAT_TOP top FLAT_STAGE stage FLAT_BUILD build FLAT_MODES modes FLAT_OUTPUT output_dir} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $output_dir

# Run each mode and corner in a session of its own, because a second corner
# in one session mixes the corners' clock latencies
if {![info exists ::env(FLAT_MODE)]} {
  set failed 0
  set summary {}
  foreach mode $modes {
    foreach corner $corners {
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set log $output_dir/${mode}_$corner.log
      puts "Flat timing: $top, mode $mode, corner $corner"
      set status [catch {exec sta -threads 4 -no_splash -exit [info script] > $log 2>@1}]
      set handle [open $log]
      set lines [split [read $handle] "\n"]
      close $handle
      set verdict [lsearch -all -inline -regexp $lines {^(PASS|FAIL|ESTIMATE|Note|Error)}]
      puts [join $verdict "\n"]
      if {$status != 0 || [lsearch -regexp $lines {^(PASS|ESTIMATE) }] < 0} {
        incr failed
        lappend summary "FAIL $mode/$corner"
      } else {
        lappend summary "[lindex [lsearch -inline -regexp $lines {^(PASS|ESTIMATE) }] 0] $mode/$corner"
      }
    }
  }
  puts "Flat timing: [join $summary {, }]"
  exit [expr {$failed > 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
source flow/lib/kit.tcl

# Partitions of the top, by instance
set copies {}
if {$top eq "rpu_top"} {
  set copies {u_scoreboard rpu_scoreboard u_bank0 rpu_bank u_bank1 rpu_bank u_bank2 rpu_bank u_bank3 rpu_bank}
}
set levels [lsort -unique [concat $top [dict values $copies]]]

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

  # Parasitics: the top's own, and each partition's once for every copy.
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
    if {[file exists $spef]} {
      puts "Flat timing: parasitics $spef on $instance"
      read_spef -path $instance $spef
    } else {
      lappend missing "SPEF $spef on $instance"
    }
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
  read_sdc $sdc

  # The partitions' SRAMs have a typical view only, so their arcs get the
  # partitions' 10% derate here as well
  foreach macro {fakeregfile_128x64 fakeram7_64x28} {
    set cells [get_lib_cells -quiet */$macro]
    if {[llength $cells] > 0} {
      set_timing_derate -early 0.90 -cell_delay $cells
      set_timing_derate -late 1.10 -cell_delay $cells
    }
  }

  # Slack and the worst paths
  set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
  set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set paths $output_dir/${mode}_${corner}_paths.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
  report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $paths

  # Every driver must have its parasitics once all SPEF is read
  set annotation $output_dir/${mode}_${corner}_annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set text [read $handle]
  close $handle
  if {![regexp {Found (\d+) unannotated drivers} $text match unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text match partial]} {
    error "cannot read $annotation"
  }
  if {[llength $missing] == 0 && $unannotated + $partial > 0} {
    lappend missing "parasitics on $unannotated drivers, complete parasitics on $partial more (list in $annotation)"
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
  if {[info exists ::env(FLAT_ESTIMATE)] && $::env(FLAT_ESTIMATE)} {
    puts "ESTIMATE $mode/$corner: $figures"
    exit 0
  }
  puts "FAIL $mode/$corner: parasitics or clock tree missing"
  exit 1
}
puts "PASS $mode/$corner: $figures"
