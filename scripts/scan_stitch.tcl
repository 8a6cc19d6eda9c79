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

# Follow each chain through the partitions as the RTL connects them, from
# its scan input to the first segment and on to the last one
proc segment_order {chain} {
  global block partitions
  set order {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] in $partitions && [[$iterm getMTerm] getName] eq "scan_in\[$chain\]"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || $next in $order} {
      break
    }
    lappend order $next
    set net [[$next findITerm "scan_out\[$chain\]"] getNet]
  }
  return $order
}

set order [segment_order 0]
set order_names {}
foreach inst $order {
  lappend order_names [$inst getName]
}
for {set chain 1} {$chain < $scan_chains} {incr chain} {
  if {[segment_order $chain] ne $order} {
    error "Scan stitch: chain $chain runs through the partitions in another order than chain 0 ({$order_names})"
  }
}
if {[llength $order] != [llength $partitions]} {
  error "Scan stitch: the RTL chains run through {$order_names}, not through all [llength $partitions] partitions"
}
if {[llength $order] > 0} {
  puts "Scan stitch: partitions in order [join $order_names {, }], as the RTL connects them"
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

# Stitch each chain: the partitions' segments as the RTL connects them, then
# this level's share of flops, with a lockup latch at each change of clock
# branch, to the scan output. The chain ends on a flop, not a latch, so
# scan_out keeps a full cycle for its port budget. Hold from a partition's
# last flop to the top's first is left to the tree and hold repair.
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

  # Partition segments, already connected
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $net
  }
  set flops $share
  foreach inst $order {
    lassign [dict get $segments [$inst getName] $chain] segment_flops segment_inversions
    set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    lappend lines "  partition [$inst getName] flops $segment_flops inversions $segment_inversions"
    incr flops $segment_flops
    incr inversions $segment_inversions
  }

  # This level's flops, off the net that the scan output had
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {[$out_term getNet] eq $net && [llength $members] > 0} {
    $out_term disconnect

    # Rename the net that the port leaves, because a net that keeps a port's
    # name takes that port's parasitics in flat timing (run T15)
    if {[$net getName] eq [$out_term getName]} {
      $net rename "scan_chain_${chain}_[[lindex $order end] getName]"
    }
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

  # Scan output port, off its tie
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
