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
set pitch [expr {$bank_width + $top_channel}]
place_partition u_bank1 $top_edge $top_edge R0
place_partition u_bank2 [expr {$top_edge + $pitch}] $top_edge R0
place_partition u_bank3 [expr {$top_edge + 2 * $pitch}] $top_edge R0
place_partition u_bank0 [expr {$half_width - $top_edge - $bank_width}] [expr {$height - $top_edge - $bank_height}] MX
place_partition u_scoreboard $top_edge [expr {$height - $top_edge - $board_height}] R0

# Leave a strip of the band under the notch corner without rows. Every link
# between the parity queue, west of the corner, and the egress and u_bank3,
# east of it, crosses the band there, about 2,300 wires on 68 um, and with
# the junction's logic in the strip global routing overflowed there by
# 8,900 (run T1).
set crossing_left [expr {$half_width - $crossing_width / 2}]
set crossing_right [expr {$half_width + $crossing_width / 2}]

# Keep rows only where the top's logic goes: the band above the bank row,
# and west of the notch under the two north-west partitions, each up to its
# own partition. The edge margins and the channels between partitions stay
# plain.
set band_bottom [expr {$top_edge + $bank_height}]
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
  if {$top > $half_height} {
    set right $half_width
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
  set site_master [$row getSite]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach segment $segments {
    lassign $segment left right
    set first [expr {round($left / $site_width)}]
    set sites [expr {int(floor($right / $site_width)) - $first}]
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

# Pins in a row along one edge, pointing into the die, alternating between
# two layers and each on a track of its layer
proc place_pin_row {pins edge position start end layers} {
  global notch_pin_inset
  set step [expr {($end - $start) / [llength $pins]}]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % 2}]]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $tech_layer]
    set width [ord::dbu_to_microns [$tech_layer getWidth]]
    set along [expr {$start + ($index + 0.5) * $step}]
    if {$edge in {west notch_west}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set first [ord::dbu_to_microns [lindex $tracks 0]]
    set track_pitch [expr {[ord::dbu_to_microns [lindex $tracks 1]] - $first}]
    set along [expr {$first + round(($along - $first) / $track_pitch) * $track_pitch}]
    switch $edge {
      west {
        set location [list 0.12 $along]
        set size [list 0.24 $width]
      }
      notch_west {
        set location [list [expr {$position - $notch_pin_inset}] $along]
        set size [list 0.24 $width]
      }
      notch_south {
        set location [list $along [expr {$position - $notch_pin_inset}]]
        set size [list $width 0.24]
      }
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
if {$placed != [llength [$block getBTerms]]} {
  error "Floorplan: the pin map holds $placed of [llength [$block getBTerms]] ports"
}
puts "Floorplan: [llength $parity] parity, [llength $egress] egress, [llength $data] data, [llength $host] host pins, clock at the corner"

# Insert taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
