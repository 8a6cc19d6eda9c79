# Scan chain stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set band [expr {round(5.4 * $dbu)}]
set report_file $output_dir/scan_chains.txt
puts "Scan stitch: [$block getName], $scan_chains chains"

# Clock branch of a flop: the cell pin or port that drives its clock through
# buffers, marked with ! if inverters on the way invert it
proc clock_branch {net} {
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {$inverted ? "!" : ""}][$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master_name]} {
      return [expr {$inverted ? "!" : ""}][$inst getName]/[[$driver getMTerm] getName]
    }
    if {[string match INV* $master_name]} {
      set inverted [expr {!$inverted}]
    }
    set net [[$inst findITerm A] getNet]
  }
  return undriven
}

# Order items {object x y} in bands of rows, west to east and back
proc serpentine {items} {
  global band
  set keyed {}
  foreach item $items {
    lassign $item object x y
    set row_band [expr {$y / $band}]
    lappend keyed [list $item $row_band [expr {$row_band % 2 == 0 ? $x : -$x}]]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered {}
  foreach entry $keyed {
    lappend ordered [lindex $entry 0]
  }
  return $ordered
}

# Remove a net that nothing reads any more, with its tie cell if that has
# nothing else to drive
proc remove_unread {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    set driver $iterm
  }
  odb::dbNet_destroy $net
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
}

# Output net of a pin, created if the pin has none
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Move an input pin from whatever drives it to a chain net
proc move_input {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_unread $old
  }
  $iterm connect $net
}

# Add a lockup latch after a chain net, clocked by the clock that launches
# the net, open while that clock is low, and return its output net
proc add_lockup {chain index net clock_net x y} {
  global block lockup_master
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$index"]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  set output [odb::dbNet_create $block "scan_lockup_${chain}_${index}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# Collect the scan flops with their centres and clock branches
set enable_net [[$block findBTerm $scan_enable] getNet]
set branches {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend partitions $inst
    continue
  }
  if {![string match SDFH* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set branch [clock_branch [[$inst findITerm CLK] getNet]]
  dict lappend branches $branch [list $inst $x $y]
  move_input [$inst findITerm SE] $enable_net
}
puts "Scan stitch: [dict size $branches] clock branches, [llength $partitions] partitions"

# Order the branches by their centres, and the flops of each branch in turn,
# so that a chain changes branch as seldom as possible
set centres {}
dict for {branch members} $branches {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    lassign $member inst x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  lappend centres [list $branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set sequence {}
foreach centre [serpentine $centres] {
  set branch [lindex $centre 0]
  foreach member [serpentine [dict get $branches $branch]] {
    lappend sequence [list [lindex $member 0] $branch]
  }
}
set total [llength $sequence]

# Read the chain lengths and inversions of each partition from its own report
set segments {}
foreach inst $partitions {
  set master_name [[$inst getMaster] getName]
  set partition_report [file dirname $output_dir]/$master_name/scan_chains.txt
  if {![file exists $partition_report]} {
    error "Scan stitch: no chain report $partition_report for [$inst getName]"
  }
  set handle [open $partition_report]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) flops (\d+) inversions (\d+)} $line match chain flops inversions]} {
      dict set segments [$inst getName] $chain [list $flops $inversions]
    }
  }
  close $handle
}

# Take the partitions in the given order, or in the shortest tour from the
# scan inputs to the scan outputs
proc pin_centre {object pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    if {[string match *dbBlock* $object]} {
      set term [$object findBTerm $pin]
      lassign [$term getFirstPinLocation] ok x y
    } else {
      lassign [[$object findITerm $pin] getAvgXY] ok x y
    }
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc permutations {items} {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach rest [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $rest]
    }
  }
  return $result
}

set order {}
if {[info exists scan_partition_order]} {
  foreach name $scan_partition_order {
    lappend order [$block findInst $name]
  }
} elseif {[llength $partitions] > 0} {
  set in_pins {}
  set out_pins {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend in_pins "scan_in\[$chain\]"
    lappend out_pins "scan_out\[$chain\]"
  }
  set best_length {}
  foreach tour [permutations $partitions] {
    set position [pin_centre $block $in_pins]
    set length 0
    foreach inst $tour {
      incr length [distance $position [pin_centre $inst $in_pins]]
      set position [pin_centre $inst $out_pins]
    }
    incr length [distance $position [pin_centre $block $out_pins]]
    if {$best_length eq "" || $length < $best_length} {
      set best_length $length
      set order $tour
    }
  }
}
set order_names {}
foreach inst $order {
  lappend order_names [$inst getName]
}
if {[llength $order] != [llength $partitions] || "NULL" in $order} {
  error "Scan stitch: partition order {$order_names} does not name every partition"
}
if {[llength $order] > 0} {
  puts "Scan stitch: partitions in order [join $order_names {, }]"
}

# Share out this level's flops so that the whole chains come out equal
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length 0
  foreach inst $order {
    incr length [lindex [dict get $segments [$inst getName] $chain] 0]
  }
  lappend lengths $length
}
set shares {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend shares 0
}
for {set flop 0} {$flop < $total} {incr flop} {
  set shortest 0
  for {set chain 1} {$chain < $scan_chains} {incr chain} {
    if {[lindex $lengths $chain] < [lindex $lengths $shortest]} {
      set shortest $chain
    }
  }
  lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
  lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
}

# Stitch each chain: its share of this level's flops, a lockup latch at each
# change of clock branch, then the partitions' segments. A segment ends on a
# flop, not a latch, so scan_out keeps a full cycle for its port budget; hold
# between levels is left to the top's tree and hold repair.
set report [open $report_file w]
puts $report "# Scan chains of [$block getName], written by scripts/scan_stitch.tcl"
puts $report "# QN feeds the next SI, so each flop inverts the shifted bit once"
set first 0
set latch_count 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set share [lindex $shares $chain]
  set members [lrange $sequence $first [expr {$first + $share - 1}]]
  incr first $share
  set lines {}
  set latches 0
  set inversions 0

  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $net
  }
  set previous ""
  foreach member $members {
    lassign $member inst branch
    if {$previous ne "" && [lindex $previous 1] ne $branch} {
      set launch [lindex $previous 0]
      lassign [$launch getLocation] x y
      set net [add_lockup $chain $latches $net [[$launch findITerm CLK] getNet] $x $y]
      lappend lines "  latch scan_lockup_${chain}_$latches clock [lindex $previous 1]"
      incr latches
    }
    move_input [$inst findITerm SI] $net
    set net [output_net [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
    lappend lines "  flop [$inst getName] [[$inst getMaster] getName] clock $branch"
    incr inversions
    set previous $member
  }

  # Partition segments
  set flops $share
  foreach inst $order {
    lassign [dict get $segments [$inst getName] $chain] segment_flops segment_inversions
    move_input [$inst findITerm "scan_in\[$chain\]"] $net
    set net [output_net [$inst findITerm "scan_out\[$chain\]"] "scan_chain_${chain}_[$inst getName]"]
    lappend lines "  partition [$inst getName] flops $segment_flops inversions $segment_inversions"
    incr flops $segment_flops
    incr inversions $segment_inversions
  }

  # Scan output port, off its tie
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_term getNet]
  if {$old ne $net} {
    if {$old ne "NULL"} {
      $out_term disconnect
      remove_unread $old
    }
    $out_term connect $net
  }

  puts $report "chain $chain flops $flops inversions $inversions latches $latches"
  puts $report [join $lines "\n"]
  puts "Scan stitch: chain $chain, $flops flops ($share here), $latches lockup latches"
  incr latch_count $latches
}
close $report

# Supply pins of the new latches
global_connect

puts "Scan stitch: $total flops and $latch_count lockup latches in $scan_chains chains, report $report_file"
