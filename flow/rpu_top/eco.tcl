# Modra-RPU top engineering change on the routed top
#
# The route stage repairs against the global route's parasitics, and its
# extraction can still read misses on the far parity links, whose segments
# extract at about 1.4 times the estimate's capacitance (run T21). This
# change works against that extraction and keeps the routing wherever it
# can. Cells are swapped in place for another threshold-voltage flavour of
# the same footprint, pins and place, so that no wire moves: SLVT for setup
# and for the drivers of pins over the slew limit, RVT for the cells on
# short hold paths. Only what the swaps leave takes a larger drive or a
# buffer, and only the nets that those change are routed again, with the
# nets of the route's router violations, in a session of its own
# (eco_route.tcl). In run T22, which repaired slew and hold with the
# resizer's buffers, 194 nets changed and their incremental routing began at
# 6,082 violations; in a probe of this order on the same database, 14 nets
# changed.

source [file join [file dirname [file normalize [info script]]] routed.tcl]
source [file join [file dirname [file normalize [info script]]] swaps.tcl]

set_dont_use $dont_use

# Hold margin of the swaps and buffers. Run T21's extraction read 4
# endpoints under zero at FF, the worst -4.7 ps, and 55 under 5 ps; the
# short routes of a few changed nets move hold by a few ps. A margin of
# 20 ps changed 16,828 nets, whose routing left 672 violations (run V4,
# start 12), and 5 ps left -3.5 ps at sign-off (start 11).
set eco_hold_margin 8

# Slew repair, where swaps and drives leave a pin over the limit, buffers
# every wire over 260 um with 20% of slew margin, as the route stage does;
# at 120 um it would buffer again the junction's links that the route
# stage leaves unbuffered
set eco_max_wire_length 260
set eco_slew_margin 20

# Estimate every net again and read the route's extraction over it. The
# cells that this change swaps itself (replace_cell) leave the estimator
# out of step with the timer, and the resizer then stops (EST-0104).
proc reload_parasitics {} {
  global output_dir
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $output_dir/5_route.spef
  }
}

# Drivers of the pins over the slew limit, a dictionary of name and cell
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

proc is_dont_use {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The next larger drive of a cell in its family and flavour (BUFx3 to
# BUFx4, AO21x1 to AO21x2), by area, with the same pins; or NULL
proc next_drive {master} {
  if {![regexp {^([A-Za-z0-9]+)x[0-9p]+f?_ASAP7_75t_(L|R|SL)$} [$master getName] match family flavour]} {
    return NULL
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set best NULL
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^${family}x\[0-9p\]+f?_ASAP7_75t_${flavour}\$" $name] || [is_dont_use $name]
          || [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} {
        continue
      }
      set other_area [expr {double([$other getWidth]) * [$other getHeight]}]
      if {$other_area > $area && ($best eq "NULL" || $other_area < $best_area)} {
        set best $other
        set best_area $other_area
      }
    }
  }
  return $best
}

# Mend the slew that the repair leaves. The driver of each pin over the
# limit is swapped in place for the flavour of its cell with the given tag
# where that flavour has the same footprint, or else takes the next larger
# drive of its family, which is legalized and routed again; a few rounds,
# since a faster driver moves the slews behind it
proc mend_slew {tag} {
  global report_dir
  set swaps 0
  set sizes 0
  for {set round 1} {$round <= 4 && [sta::max_slew_violation_count] > 0} {incr round} {
    set drivers [slew_drivers $report_dir/6_eco_slew_round$round.txt]
    set swapped 0
    set sized 0
    foreach {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL"} {
        continue
      }
      set master [$inst getMaster]
      set target NULL
      if {[regexp {^(.*_ASAP7_75t_)(L|R|SL)$} [$master getName] match base flavour] && $flavour ne $tag} {
        set target [[ord::get_db] findMaster $base$tag]
        if {$target ne "NULL" && ![same_master [$master getName] $target 1]} {
          set target NULL
        }
      }
      if {$target ne "NULL"} {
        incr swapped
      } else {
        set target [next_drive $master]
        if {$target eq "NULL"} {
          continue
        }
        incr sized
      }
      replace_cell $cell [lindex [get_lib_cells */[$target getName]] 0]
    }
    puts "Timing: slew round $round, [dict size $drivers] drivers of pins over the limit, $swapped swapped to $tag in place, $sized given a larger drive"
    incr swaps $swapped
    incr sizes $sized
    if {$swapped + $sized == 0} {
      break
    }
  }
  return [list $swaps $sizes]
}

# Clock gates at the end of a setup miss take their SLVT flavour in place.
# The swaps work on the data path only, and at SS the RVT gate's enable
# setup is about 20 ps longer than the SLVT gate's (run V4, start 11:
# -13.2 ps at a data port's head gate after the swaps).
proc swap_gates {} {
  set gates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || ![regexp {^(ICG.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] match base]} {
      continue
    }
    set target [[ord::get_db] findMaster ${base}SL]
    if {$target ne "NULL" && [same_master [[$inst getMaster] getName] $target 1]} {
      dict set gates [get_full_name $cell] [list $cell $target]
    }
  }
  foreach {name choice} $gates {
    lassign $choice cell target
    replace_cell $cell [lindex [get_lib_cells */[$target getName]] 0]
  }
  return [dict size $gates]
}

# Extract the routed top, then estimate first, so that a net that the
# change adds is not read free of wire (EST-0027), and read the extraction
# over it for every other net
extract_routed $output_dir/5_route.odb $output_dir/5_route.spef
reload_parasitics
read_sdc $::env(SDC_FILE)
report_timing_summary 6_eco_start

set nets_before [note_nets]
set cells_before [note_cells]

# The resizer's swaps call back into the global router, which must hold the
# routed top: without it the first swap stopped the session (a crash in
# GlobalRouter::addDirtyNet, seen on run T21's first round)
global_route -start_incremental

# Slew: run T21's extraction read 44 pins over the limit, worst 475 ps
# at a link mux output. Each routed net that changes costs routing: in run
# T22 the resizer's 18 slew buffers, 14 resized cells and 56 hold buffers
# changed 194 nets, whose incremental routing began at 6,082 violations. So
# the driver of each pin over the limit is first swapped in place for the
# SLVT flavour of its cell, or takes the next larger drive of its family
# (mend_slew); the resizer buffers only what that leaves. A probe on the
# run T21: the resizer alone left 11 pins, since it buffers by its own
# estimate of the wire, which reads the extracted link segments too kind;
# the swaps then took 10 of them under the limit and a larger drive the
# last, a BUFx3 that drives the input of a BUFx16f.
mend_slew SL
reload_parasitics
if {[sta::max_slew_violation_count] > 0} {
  repair_design -max_wire_length $eco_max_wire_length -slew_margin $eco_slew_margin
  mend_slew SL
  reload_parasitics
}
report_timing_summary 6_eco_slew

# Setup by threshold-voltage swaps, then by larger drives and buffers where
# the swaps leave a miss. A resized or new cell is legalized and its nets
# are routed again. The route stage's last global route read -54.9 ps on
# the parity links into u_bank3 and -33.2 ps from u_bank3's outputs, and an
# earlier round -129.8 ps from u_bank3's error outputs to the error
# collector, through SLVT cells and long wires that only a buffer shortens
# (run V3).
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin -sequence vt_swap -skip_pin_swap
report_timing_summary 6_eco_swapped
puts "Timing: [swap_gates] clock gates swapped to SL for setup"
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -repair_tns 100 -setup_margin 0 -sequence sizeup,buffer -skip_pin_swap
  reload_parasitics
  report_timing_summary 6_eco_sized
}

# Hold in both modes: first by swapping cells on the short paths to RVT in
# place, where setup allows; the resizer's buffers take only what is left.
# Then setup by swaps again.
set hold_swaps [swap_hold $eco_hold_swap_margin 15 $eco_setup_margin]
read_sdc $::env(SHIFT_SDC_FILE)
incr hold_swaps [swap_hold $eco_hold_swap_margin 15 $eco_setup_margin]
read_sdc $::env(SDC_FILE)
puts "Timing: $hold_swaps cells swapped to RVT for hold"
reload_parasitics
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SHIFT_SDC_FILE)
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
read_sdc $::env(SDC_FILE)

# Repair only what the hold buffers broke: with the swaps' setup margin
# this step swapped 103 cells back to SLVT on paths that the hold swaps had
# left under 25 ps, and hold fell from +5 to -4.3 ps (run V4, start 13)
repair_timing -setup -repair_tns 100 -setup_margin 0 -sequence vt_swap -skip_pin_swap
report_timing_summary 6_eco_repaired

# Count the cells swapped in place (same footprint, wires kept) and those
# resized to another footprint, which are legalized and routed again
set swapped 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    set before [lindex [dict get $cells_before $name] 0]
    if {$before ne [[$inst getMaster] getName]} {
      if {[same_master $before [$inst getMaster] 1]} {
        incr swapped
      } else {
        incr resized
      }
    }
  }
}
puts "Timing: $swapped cells swapped to another threshold voltage in place, $resized resized"

legalize_changed $cells_before 1
set drc_nets [violation_nets $report_dir/5_route_drc.rpt]
set changed [changed_nets $nets_before $cells_before $drc_nets 1]
puts "Route: 6_eco, [dict size $changed] nets changed, [llength $drc_nets] named in the route's router violations"

# The changed nets lose their wires and are routed in a session of their
# own (eco_route.tcl), from this database and the list of their names. The
# incremental global router, started for the swaps, is left unfinished:
# routed in this session (run T23), the router's first pass began at 6,649
# violations for 14 changed nets; with 300 swaps written to the database
# first and routed in a new session (a probe on run T21's first round), it
# began at the 14 violations that were there.
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set handle [open $output_dir/6_eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle
write_db $output_dir/6_eco_cells.odb
