# Plain channels between partitions

# Run from the project's root, on the placed top or later:
#   DATABASE=build/rpu_top/3_place.odb openroad -exit -no_splash scripts/channel_width.tcl

# The specification's limit on a plain channel, in um
set limit 12.0

# A strip across a gap holds top logic when the top's cells cover this share
# of it. The band is sized by its wires, so its cells cover only about 9% of
# it, while a channel holds a few repeaters at most.
set logic_share 0.02
set strip 2.0

set database build/rpu_top/6_final.odb
if {[info exists ::env(DATABASE)]} {
  set database $::env(DATABASE)
}
if {![file exists $database]} {
  puts "FAIL no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts "Channel width: [$block getName] from $database"

# Partitions, and the top's own placed cells
set partitions {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    if {![string match fake* $name]} {
      lappend partitions $inst
    }
    continue
  }
  if {![$inst isPlaced] || [$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP|TIE)} $name]} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
    [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
}
if {[llength $partitions] < 2} {
  puts "FAIL [llength $partitions] partitions placed, no channel to measure"
  exit 1
}
puts "Channel width: [llength $partitions] partitions, [llength $cells] top cells"

proc box_of {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Widest run of strips without top logic across a gap. The gap runs from
# low to high on the axis across it, and from start to end along it.
proc plain_width {axis low high start end} {
  global cells strip logic_share
  set count [expr {max(1, int(ceil(($high - $low) / $strip)))}]
  set step [expr {($high - $low) / $count}]
  set covered [lrepeat $count 0.0]
  foreach cell $cells {
    lassign $cell x y area
    set across [expr {$axis eq "x" ? $x : $y}]
    set along [expr {$axis eq "x" ? $y : $x}]
    if {$across < $low || $across >= $high || $along < $start || $along > $end} {
      continue
    }
    set index [expr {min($count - 1, int(($across - $low) / $step))}]
    lset covered $index [expr {[lindex $covered $index] + $area}]
  }
  set widest 0.0
  set run 0.0
  foreach area $covered {
    if {$area < $logic_share * $step * ($end - $start)} {
      set run [expr {$run + $step}]
      set widest [expr {max($widest, $run)}]
    } else {
      set run 0.0
    }
  }
  return $widest
}

# Every gap between two partitions that face each other with nothing between
set failed 0
set measured 0
foreach first $partitions {
  foreach second $partitions {
    lassign [box_of $first] x1 y1 x2 y2
    lassign [box_of $second] u1 v1 u2 v2
    if {$x2 <= $u1 && min($y2, $v2) > max($y1, $v1)} {
      set gap [list x $x2 $u1 [expr {max($y1, $v1)}] [expr {min($y2, $v2)}]]
      set side "west-east"
    } elseif {$y2 <= $v1 && min($x2, $u2) > max($x1, $u1)} {
      set gap [list y $y2 $v1 [expr {max($x1, $u1)}] [expr {min($x2, $u2)}]]
      set side "south-north"
    } else {
      continue
    }
    lassign $gap axis low high start end

    # Skip a pair that a third partition stands between
    set hidden 0
    foreach other $partitions {
      if {$other eq $first || $other eq $second} {
        continue
      }
      lassign [box_of $other] o1 o2 o3 o4
      if {$axis eq "x"} {
        set hidden [expr {$hidden || ($o1 < $high && $o3 > $low && $o2 < $end && $o4 > $start)}]
      } else {
        set hidden [expr {$hidden || ($o2 < $high && $o4 > $low && $o1 < $end && $o3 > $start)}]
      }
    }
    if {$hidden} {
      continue
    }

    incr measured
    set width [expr {$high - $low}]
    set plain [plain_width $axis $low $high $start $end]
    set text [format "%s %s %s: gap %.1f um over %.1f um, plain %.1f um (limit %.0f um)" \
      [$first getName] $side [$second getName] $width [expr {$end - $start}] $plain $limit]
    if {$plain > $limit} {
      puts "FAIL $text"
      incr failed
    } else {
      puts "PASS $text"
    }
  }
}

if {$measured == 0} {
  puts "FAIL no two partitions face each other"
  exit 1
}
if {$failed > 0} {
  puts "Channel width: $failed of $measured gaps have a plain channel over $limit um"
  exit 1
}
puts "Channel width: passed, $measured gaps"
