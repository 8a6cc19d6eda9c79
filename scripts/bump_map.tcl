# Bump map of the top

# Usage: DATABASE=build/rpu_top/2_floorplan.odb OUTPUT=signoff/rpu_top.bumps.toml
#   openroad -exit -no_splash scripts/bump_map.tcl
#
# Writes the IR-drop feed points of the top. The bumps stand in columns on
# the partitions' centre lines, every half bump pitch along a column, and VDD and
# VSS alternate along each column and from one column to the next. A 16 um
# pad feeds every strap of its net under it, so each bump gives a grid of
# points over the part of those straps that it covers. No bump stands in
# the notch, which belongs to the stripe cache.
source flow/rpu_top/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set pad_size 16.0
set point_offsets {-6.0 0.0 6.0}

# Find the M9 straps of a net, as boxes
proc m9_straps {net_name} {
  set straps {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $straps
}

# Centre the columns on the partitions' centre lines, as the grid does
set straps [dict create VDD [m9_straps VDD] VSS [m9_straps VSS]]
source flow/rpu_top/bump_columns.tcl
set origin $column_origin
set first [expr {-int(floor($origin / $bump_column_pitch))}]
set columns {}
for {set index $first} {$origin + $index * $bump_column_pitch < $width} {incr index} {
  lappend columns $index [expr {$origin + $index * $bump_column_pitch}]
}
puts "Bump map: [expr {[llength $columns] / 2}] columns"

# Place the pads clear of the die edge and the notch, and spread points
# over the straps under each
set half [expr {$pad_size / 2}]
set row_pitch [expr {$bump_pitch / 2.0}]
set points [dict create VDD {} VSS {}]
set pads [dict create VDD 0 VSS 0]
foreach {column_index x} $columns {
  set row_index 0
  for {set y [expr {$row_pitch / 2}]} {$y < $height} {set y [expr {$y + $row_pitch}]} {
    set net [expr {($column_index + $row_index) % 2 == 0 ? "VDD" : "VSS"}]
    incr row_index
    if {$x - $half < 0 || $x + $half > $width || $y - $half < 0 || $y + $half > $height} {
      continue
    }
    if {$x + $half > $notch_x && $y + $half > $notch_y} {
      continue
    }
    set count 0
    foreach strap [dict get $straps $net] {
      lassign $strap left bottom right top
      set from [expr {max($left, $x - $half)}]
      set to [expr {min($right, $x + $half)}]
      if {$to - $from < 1.0} {
        continue
      }
      foreach across [list [expr {$from + ($to - $from) / 6}] [expr {($from + $to) / 2}] [expr {$to - ($to - $from) / 6}]] {
        foreach offset $point_offsets {
          set along [expr {$y + $offset}]
          if {$along > $bottom + 1.0 && $along < $top - 1.0} {
            dict lappend points $net [format {["M9", %.3f, %.3f]} $across $along]
            incr count
          }
        }
      }
    }
    if {$count > 0} {
      dict incr pads $net
    }
  }
}

# Write the sources
set lines {}
lappend lines "# Bumps on the M9 straps of rpu_top, written by scripts/bump_map.tcl from a"
lappend lines "# database of the top after its floorplan. Run the script again after a grid change."
lappend lines "\[power\]"
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    error "Bump map: no bump on an M9 strap of $net"
  }
  lappend lines "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]"
}
set handle [open $::env(OUTPUT) w]
puts $handle [join $lines "\n"]
close $handle
foreach net {VDD VSS} {
  puts "Bump map: $net [dict get $pads $net] bumps, [llength [dict get $points $net]] points"
}
puts "Bump map: wrote $::env(OUTPUT)"
