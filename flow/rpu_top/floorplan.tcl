# Modra-RPU top floorplan

source $::env(FLOW_DIR)/lib/outline.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Snap partition origins to 0.432 um in x, a multiple of the site width and of
# the M3 and M5 pitches, so that the pins of every copy stand on top tracks
set origin_step 0.432

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# Partition outlines from their abstracts
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}
lassign [master_size rpu_bank] bank_width bank_height
lassign [master_size rpu_scoreboard] board_width board_height

# Three banks and their channels set the width, and the outline is 3:2
set width [expr {ceil((3 * $bank_width + 2 * $top_channel + 2 * $top_edge) / $origin_step) * $origin_step}]
set height [expr {ceil(2 * $width / 3 / $row_height) * $row_height}]
set half_width [expr {$width / 2}]
set half_height [expr {$height / 2}]
puts [format "Floorplan: outline %.2f x %.2f um, bank %.2f x %.2f um, scoreboard %.2f x %.2f um" \
  $width $height $bank_width $bank_height $board_width $board_height]

initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height]
source $tracks_script

# Block the notch for the stripe cache on every layer
set notch [list $half_width $half_height $width $height]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {expr {round($value * $dbu)}}]
  }
}

# Place the partitions: banks 1 to 3 along the south arm with their ports
# north, bank 2 under the notch corner; the scoreboard at the west edge of
# the north-west arm and bank 0 east of it, mirrored so that its ports face
# the band
proc place_partition {name x y orientation} {
  global origin_step row_height
  set x [snap $x $origin_step]
  set y [snap $y $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}
# Keep the banks one pitch apart, on the origin step, so that the grid's bump
# columns fall on every bank's centre line
set pitch [expr {ceil(($bank_width + $top_channel) / $origin_step) * $origin_step}]
# Stand the bank row on the die's south edge, so that the band above it
# takes the edge margin's height. The junction under the notch corner needs
# it for the wires that cross there (run G4).
set bank_row_bottom 0.0
place_partition u_bank1 $top_edge $bank_row_bottom R0
place_partition u_bank2 [expr {$top_edge + $pitch}] $bank_row_bottom R0
place_partition u_bank3 [expr {$top_edge + 2 * $pitch}] $bank_row_bottom R0
place_partition u_bank0 [expr {$half_width - $top_edge - $bank_width}] [expr {$height - $top_edge - $bank_height}] MX
place_partition u_scoreboard $top_edge [expr {$height - $top_edge - $board_height}] R0

# Leave a strip of the band under the notch corner without rows. Every link
# between the parity queue, west of the corner, and the egress and u_bank3,
# east of it, crosses the band there, about 2,300 wires on 68 um, and with
# the junction's logic in the strip global routing overflowed there by
# 8,900 (run T1).
set crossing_left [expr {ceil(($half_width - $crossing_width / 2) / $site_width) * $site_width}]
set crossing_right [expr {$crossing_left + floor($crossing_width / $site_width) * $site_width}]

# Keep rows only where the top's logic goes: the band above the bank row,
# and west of the notch under the two north-west partitions, each up to its
# own partition. The edge margins and the channels between partitions stay
# plain. The band's top row ends at the notch corner, because east of it the
# row's upper rail would lie on the notch edge, under the notch's blockage,
# and its cells would have no ground (run F7). Rows beside the notch's west
# edge end one notch_halo short of it: with cells up to the edge, the router
# left 5 M2 spacing violations against the notch's obstruction there (run
# T15), and with 1.026 um one violation remained where nets from the parity
# pins run south in the columns beside the edge (runs T23 and T24). The
# halo of 3 um leaves those columns free of cell pins.
set notch_halo 3.024
set band_bottom [expr {$bank_row_bottom + $bank_height}]

# Thin the rows over the junction under the notch corner. About 2,900 nets
# cross the band there, the global route filled its lowest 30 um to over
# 80% of the horizontal tracks, and the cells in those rows carried 8
# signal pins per um2 against 0.9 some 40 um further west, so the detailed
# route did not converge (record G4). Every second pair of rows in the box
# is left out, which halves its cells and frees the M2 rail between the two
# rows of a pair, and no row stands in its lowest junction_plain um (run G5).
# A partial placement blockage over the box stopped the detailed placer
# (DPL-0036).
lassign $junction_box junction_left junction_bottom junction_right junction_top
set junction_left [expr {floor($junction_left / $site_width) * $site_width}]
set junction_right [expr {ceil($junction_right / $site_width) * $site_width}]
set board_bottom [ord::dbu_to_microns [[[$block findInst u_scoreboard] getBBox] yMin]]
set board_right [ord::dbu_to_microns [[[$block findInst u_scoreboard] getBBox] xMax]]
set bank0_bottom [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] yMin]]
set bank0_left [ord::dbu_to_microns [[[$block findInst u_bank0] getBBox] xMin]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set left 0
  set right $width
  if {$top > $half_height - $row_height / 2} {
    set right [expr {$half_width - $notch_halo}]
  }
  if {$top > min($board_bottom, $bank0_bottom)} {
    if {$top <= $bank0_bottom} {
      set left $bank0_left
    } elseif {$top <= $board_bottom} {
      set right $board_right
    } else {
      set right $left
    }
  }
  set segments [list [list $left $right]]
  if {$top <= $half_height} {
    set segments [list [list $left $crossing_left] [list $crossing_right $right]]
  }
  if {$bottom >= $junction_bottom && $top <= $junction_top + 1e-6} {
    set band_row [expr {round(($bottom - $band_bottom) / $row_height)}]
    if {$bottom < $junction_bottom + $junction_plain || ($band_row / 2) % 2 == 1} {
      set kept {}
      foreach segment $segments {
        lassign $segment left right
        if {$left < $junction_left} {
          lappend kept [list $left [expr {min($right, $junction_left)}]]
        }
        if {$right > $junction_right} {
          lappend kept [list [expr {max($left, $junction_right)}] $right]
        }
      }
      set segments $kept
    }
  }
  set site_master [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment left right
    set first [expr {round($left / $site_width)}]
    set sites [expr {int(floor($right / $site_width + 1e-6)) - $first}]
    if {$bottom >= $band_bottom && $sites > 0} {
      set x [expr {$first * [$site_master getWidth]}]
      odb::dbRow_create $block ${name}_$index $site_master $x [lindex $origin 1] $orient HORIZONTAL $sites \
        [$site_master getWidth]
    }
    incr index
  }
}
puts [format "Floorplan: top logic rows from %.2f um, up to %.2f um under the scoreboard and %.2f um under u_bank0" \
  $band_bottom $board_bottom $bank0_bottom]

# Insert taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Build the power grid now, so that the pins can keep off its straps
source $::env(FLOW_DIR)/$grid_script
set grid_built 1

# Spans along an edge that the grid's straps on a layer take, widened by
# the layer's spacing and half a pin, between low and high across the edge
proc strap_spans {layer_name edge low high} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer_name]
  set margin [expr {[ord::dbu_to_microns [$tech_layer getSpacing]] + [ord::dbu_to_microns [$tech_layer getWidth]] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}] x1 y1 x2 y2
        if {$edge in {west notch_west}} {
          lassign [list $y1 $y2 $x1 $x2] along_low along_high across_low across_high
        } else {
          lassign [list $x1 $x2 $y1 $y2] along_low along_high across_low across_high
        }
        if {$across_high + $margin > $low && $across_low - $margin < $high} {
          lappend spans [list [expr {$along_low - $margin}] [expr {$along_high + $margin}]]
        }
      }
    }
  }
  return $spans
}

# Pins in a row along one edge, pointing into the die, alternating between
# two layers. Each pin stands on a track of its layer that no strap of the
# power grid crosses, because the grid's M5 straps reach the notch edge and
# 84 P'/Q' pins on them shorted to the supplies (run F7).
proc place_pin_row {pins edge position start end layers} {
  global notch_pin_inset strap_reach
  switch $edge {
    west {
      set across 0.12
    }
    default {
      set across [expr {$position - $notch_pin_inset}]
    }
  }
  set depth 0.24
  set free {}
  foreach layer [lsort -unique $layers] {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    if {$edge in {west notch_west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set spans [strap_spans $layer $edge [expr {$across - $depth / 2 - $strap_reach}] \
      [expr {$across + $depth / 2 + $strap_reach}]]
    set positions {}
    foreach track $tracks {
      set along [ord::dbu_to_microns $track]
      if {$along < $start || $along > $end} {
        continue
      }
      set blocked 0
      foreach span $spans {
        if {$along > [lindex $span 0] && $along < [lindex $span 1]} {
          set blocked 1
          break
        }
      }
      if {!$blocked} {
        lappend positions $along
      }
    }
    dict set free $layer $positions
  }

  # Share each layer's free tracks evenly among its pins, in order
  set counts {}
  for {set index 0} {$index < [llength $pins]} {incr index} {
    dict incr counts [lindex $layers [expr {$index % 2}]]
  }
  dict for {layer count} $counts {
    if {[llength [dict get $free $layer]] < $count} {
      error "Floorplan: $count pins need [llength [dict get $free $layer]] free $layer tracks on the $edge edge"
    }
  }
  set placed {}
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set tracks [dict get $free $layer]
    set count [dict get $counts $layer]
    dict incr placed $layer
    set rank [dict get $placed $layer]
    set along [lindex $tracks [expr {int(($rank - 0.5) * [llength $tracks] / $count)}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    if {$edge in {west notch_west}} {
      set location [list $across $along]
      set size [list $depth $width]
    } else {
      set location [list $along $across]
      set size [list $width $depth]
    }
    place_pin -pin_name [$pin getName] -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
}

# Port pins of one group, buses bit by bit, with listed buses interleaved.
# With paired, bit i of an interleaved bus stands beside bit i + width/2.
proc group_pins {names {interleaved {}} {paired 0}} {
  set block [ord::get_db_block]
  set pins {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend pins $bterm
    }
    for {set bit 0} {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {incr bit} {
      lappend pins [$block findBTerm "$name\[$bit\]"]
    }
  }
  if {[llength $interleaved] == 0} {
    return $pins
  }
  set first [lindex $interleaved 0]
  for {set width 0} {[$block findBTerm "$first\[$width\]"] ne "NULL"} {incr width} {}
  set bits [expr {$paired ? $width / 2 : $width}]
  for {set bit 0} {$bit < $bits} {incr bit} {
    foreach name $interleaved {
      lappend pins [$block findBTerm "$name\[$bit\]"]
      if {$paired} {
        lappend pins [$block findBTerm "$name\[[expr {$bit + $bits}]\]"]
      }
    }
  }
  return $pins
}

# The notch pins stand one routing tile (0.57 um) inside the notch edge, so
# that the tile that reaches each pin lies wholly outside the notch's
# blockage. At the edge itself the tile was two thirds blocked.
set notch_pin_inset 0.7

# Keep each pin's track clear of straps that end within this distance of the
# pin too, so that its wire leaves the pin straight
set strap_reach 1.5

# Parity in on the notch's west inner edge, P'/Q' out on its south inner
# edge, both beside the junction at the notch corner. Each 512-bit bus
# crosses the links in two halves, and bit i of a half shares its link wire
# with bit i of the other, so the pins pair them. Both rows keep clear of the
# corner itself, where their wires would otherwise meet.
set corner_gap 2.0
set parity [group_pins {par_valid par_entry par_beat par_credit} {par_p par_q} 1]
place_pin_row $parity notch_west $half_width [expr {$half_height + $corner_gap}] [expr {$half_height + $band_width}] \
  $pin_layers_vertical_edge

set egress [group_pins {pqo_valid pqo_entry pqo_beat pqo_credit} {pqo_p pqo_q} 1]
set egress_left [expr {$crossing_right + $corner_gap}]
place_pin_row $egress notch_south $half_height $egress_left [expr {$egress_left + $egress_span}] \
  $pin_layers_horizontal_edge

# Data ports on the west edge at the band's west end, the rest of the west
# pins beside the logic under the scoreboard
set data [group_pins {dat_new_valid dat_new_entry dat_new_beat dat_new_credit dat_old_valid dat_old_entry
  dat_old_beat dat_old_credit} {dat_new_data dat_old_data}]
place_pin_row $data west 0 $band_bottom [expr {$band_bottom + $band_width}] $pin_layers_vertical_edge
set host [group_pins {cmd_valid cmd_data cmd_credit cpl_valid cpl_data cpl_credit rst_n scan_en scan_in scan_out}]
set host_bottom [expr {$band_bottom + $band_width}]
place_pin_row $host west 0 $host_bottom $board_bottom $pin_layers_vertical_edge

# Clock at the corner below the parity row, so that the trunk reaches the
# far bank and the west ports alike in under 300 um
set clock [group_pins clk]
place_pin_row $clock notch_west $half_width $half_height [expr {$half_height + $corner_gap}] {M6 M6}
set placed [expr {[llength $parity] + [llength $egress] + [llength $data] + [llength $host] + [llength $clock]}]
set ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]
if {$placed != [llength $ports]} {
  error "Floorplan: the pin map holds $placed of [llength $ports] ports"
}
puts "Floorplan: [llength $parity] parity, [llength $egress] egress, [llength $data] data, [llength $host] host pins, clock at the corner"

