# Clock tree slew against the SDC's limit

# Run from the project's root:
#   openroad -exit -no_splash scripts/clock_slew.tcl
# CLOCK_SLEW_LEVELS, CLOCK_SLEW_MODES, CLOCK_SLEW_BUILD, CLOCK_SLEW_STAGE
# (BUILD/LEVEL/STAGE.odb and .spef) and CLOCK_SLEW_SDC change the inputs, and
# CLOCK_SLEW_ESTIMATE=1 accepts a layout without SPEF.

set levels {rpu_bank rpu_scoreboard rpu_top}
set stage 6_final
set build build
set modes {func shift}
set corners {slow typical fast}
set output_dir build/checks/clock_slew
foreach {name variable} {CLOCK_SLEW_LEVELS levels CLOCK_SLEW_STAGE stage CLOCK_SLEW_BUILD build CLOCK_SLEW_MODES modes} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $output_dir

# Run each level, mode and corner in a session of its own
if {![info exists ::env(CLOCK_SLEW_MODE)]} {
  set failed 0
  set summary {}
  foreach level $levels {
    foreach mode $modes {
      foreach corner $corners {
        set ::env(CLOCK_SLEW_LEVEL) $level
        set ::env(CLOCK_SLEW_MODE) $mode
        set ::env(CLOCK_SLEW_CORNER) $corner
        set log $output_dir/${level}_${mode}_$corner.log
        puts "Clock slew: $level, mode $mode, corner $corner"
        set status [catch {exec openroad -exit -no_splash -threads 4 [info script] > $log 2>@1}]
        set handle [open $log]
        set lines [split [read $handle] "\n"]
        close $handle
        puts [join [lsearch -all -inline -regexp $lines {^(PASS|FAIL|N/A|ESTIMATE|Note|Error|\[ERROR)}] "\n"]
        set verdict [lsearch -inline -regexp $lines {^(PASS|N/A|ESTIMATE) }]
        if {$status != 0 || $verdict eq ""} {
          incr failed
          lappend summary "FAIL $level/$mode/$corner"
        } else {
          lappend summary "[lindex $verdict 0] $level/$mode/$corner"
        }
      }
    }
  }
  puts "Clock slew: [join $summary {, }]"
  exit [expr {$failed > 0}]
}

set level $::env(CLOCK_SLEW_LEVEL)
set mode $::env(CLOCK_SLEW_MODE)
set corner $::env(CLOCK_SLEW_CORNER)
source flow/lib/kit.tcl
source flow/$level/setup.tcl

if {[catch {
  # Cells, SRAMs and partitions at this corner
  foreach vt $vt_list {
    foreach lib [kit_cell_libs $vt $corner] {
      read_liberty $lib
    }
  }
  foreach macro $macros {
    read_liberty [kit_macro_lib $macro]
  }
  foreach box $black_boxes {
    read_liberty build/views/$box/${box}_$corner.lib
  }

  # Layout, constraints and parasitics
  set database $build/$level/$stage.odb
  read_db $database
  set ::clock_tree_built 1
  set sdc constraints/${level}_$mode.sdc
  if {[info exists ::env(CLOCK_SLEW_SDC)]} {
    set sdc $::env(CLOCK_SLEW_SDC)
  }
  read_sdc $sdc
  set spef $build/$level/$stage.spef
  set estimate 0
  if {[file exists $spef]} {
    read_spef $spef
  } elseif {[info exists ::env(CLOCK_SLEW_ESTIMATE)] && $::env(CLOCK_SLEW_ESTIMATE)} {
    source $rc_script
    estimate_parasitics -placement
    set estimate 1
    puts "Note: no SPEF $spef, so the slews rest on placement parasitics and are estimates"
  } else {
    error "no SPEF $spef"
  }

  # Limits that the SDC puts on clock paths, as OpenSTA read them
  set written $output_dir/${level}_${mode}_$corner.sdc
  write_sdc $written
  set handle [open $written]
  set limits {}
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^set_max_transition .*-clock_path} $line]} {
      continue
    }
    if {![regexp {^set_max_transition\s+(?:-(?:rise|fall)\s+)?-clock_path\s+([0-9.]+)\s+\[get_clocks \{(.+)\}\]$} \
          $line match value clocks]} {
      error "cannot read the limit in '$line'"
    }
    foreach clock $clocks {
      dict set limits $clock [expr {[dict exists $limits $clock] ? min($value, [dict get $limits $clock]) : $value}]
    }
  }
  close $handle

  # Slew at every pin of the clock network: buffers, gates, muxes and the
  # clock pins of registers, latches, SRAMs and partitions
  set worst_pin ""
  set worst_slew 0.0
  set count 0
  set over {}
  set limit ""
  if {[dict size $limits] > 0} {
    set limit [tcl::mathfunc::min {*}[dict values $limits]]
  }
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr count
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  if {$count == 0} {
    error "no clock network pins found"
  }
} message]} {
  puts "FAIL $level/$mode/$corner: $message"
  exit 1
}

# Judge
set worst [format "worst %.1f ps at %s over %d clock pins" $worst_slew $worst_pin $count]
if {$limit eq ""} {
  puts "N/A $level/$mode/$corner: $sdc sets no set_max_transition -clock_path, $worst"
  exit 0
}
if {[llength $over] > 0} {
  set list_file $output_dir/${level}_${mode}_${corner}_over.txt
  set handle [open $list_file w]
  puts $handle [join $over "\n"]
  close $handle
  puts [format "FAIL %s/%s/%s: %d of %d clock pins over %.1f ps, %s, list in %s" \
    $level $mode $corner [llength $over] $count $limit $worst $list_file]
  exit 1
}
if {$estimate} {
  puts [format "ESTIMATE %s/%s/%s: limit %.1f ps, %s" $level $mode $corner $limit $worst]
  exit 0
}
puts [format "PASS %s/%s/%s: limit %.1f ps, %s" $level $mode $corner $limit $worst]
