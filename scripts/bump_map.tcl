# Bump map of the top

# Usage: DATABASE=build/rpu_top/2_floorplan.odb OUTPUT=signoff/rpu_top.bumps.toml
#   openroad -exit -no_splash scripts/bump_map.tcl
#
# Writes the IR-drop feed points of the top: one bump every bump_pitch along
# each M9 strap, VDD and VSS rows staggered by half a pitch, and three points
# 6 um apart under each bump, as a 16 um pad feeds its strap. No bump stands
# in the notch, which belongs to the stripe cache.
source flow/rpu_top/setup.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set notch_x [expr {$width / 2}]
set notch_y [expr {$height / 2}]
set pad_points {-6.0 0.0 6.0}

# Find the M9 straps of a net, by their centre lines
proc strap_centres {net_name} {
  set centres {}
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
      dict lappend centres [format %.3f $x] [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $centres
}

# Place bumps along each strap, clear of the notch and of the strap ends
set lines {}
lappend lines "# Bumps on the M9 straps of rpu_top, written by scripts/bump_map.tcl from a"
lappend lines "# database of the top after its floorplan. Run the script again after a grid change."
lappend lines "\[power\]"
set counts {}
foreach {net row_offset} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set points {}
  dict for {x spans} [strap_centres $net] {
    for {set y $row_offset} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      if {$x > $notch_x && $y > $notch_y} {
        continue
      }
      foreach offset $pad_points {
        set point [expr {$y + $offset}]
        foreach span $spans {
          lassign $span bottom top
          if {$point > $bottom + 1.0 && $point < $top - 1.0} {
            lappend points [format {["M9", %.3f, %.3f]} $x $point]
            break
          }
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "Bump map: no M9 strap of $net"
  }
  dict set counts $net [llength $points]
  lappend lines "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}

set handle [open $::env(OUTPUT) w]
puts $handle [join $lines "\n"]
close $handle
puts "Bump map: [dict get $counts VDD] VDD and [dict get $counts VSS] VSS points in $::env(OUTPUT)"
