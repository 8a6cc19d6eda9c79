# Ordering scoreboard floorplan

source $::env(FLOW_DIR)/lib/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Take the width that the top's north-west arm leaves beside u_bank0: half
# the top is 1.5 bank widths and one channel and one edge margin, of which
# the bank, a channel and an edge margin on either side are taken
set handle [open $::env(BUILD_ROOT)/rpu_bank/2_floorplan.outline]
lassign [read $handle] bank_width bank_height
close $handle
set die_width [expr {$bank_width / 2 - $top_edge}]
set core_width [expr {floor(($die_width - 2 * $core_margin) / $site_width) * $site_width}]

# Size the height from the swapped netlist and its growth up to sign-off, so
# that cells, taps and the SRAM fill the core to the specification's
# utilization in the final layout. Taps add about 1%.
set core_area [expr {[instance_area] * 1.01 * (1 + $sign_off_growth) / $utilization}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: bank outline %.2f um wide, core %.2f x %.2f um, outline %.2f x %.2f um" \
  $bank_width $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Place the attribute SRAM against the west edge, pins facing east into the
# logic, above the port registers along the south edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x28"} {
    place_macro -macro_name [$inst getName] \
      -location [list $core_margin [expr {$core_margin + $sram_lift}]] -orientation MY
    $inst setPlacementStatus FIRM
  }
}

# Order the port pins along the south edge, which faces the top's band, from
# west to east: completion and update links to the north-west logic under
# the scoreboard, the error link, clock, reset and scan, then the links that
# lead east to the banks and the junction
proc port_pins {block names} {
  set pins {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend pins $bterm
      continue
    }
    set bits {}
    foreach bterm [$block getBTerms] {
      if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] match bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    foreach pair [lsort -integer -index 0 $bits] {
      lappend pins [lindex $pair 1]
    }
  }
  return $pins
}

set order [port_pins $block {cp_valid cp_data cp_credit up_valid up_stripe up_strip up_tag up_coef
  up_credit er_valid er_code er_source er_entry er_info er_credit clk rst_n scan_en scan_in scan_out
  al_valid al_entry al_coef fe_valid fe_entry lb_valid lb_entry rd_valid rd_slot}]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "Floorplan: the pin map holds [llength $order] of [llength [$block getBTerms]] ports"
}

# Spread them evenly, alternately on M3 and M5, each on a track
set pin_step [expr {$core_width / [llength $order]}]
set tracks {}
foreach layer $pin_layers {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid_x [[$block findTrackGrid $tech_layer] getGridX]
  set offset [expr {double([lindex $grid_x 0]) / $dbu}]
  set pitch [expr {double([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]
  set width [expr {double([$tech_layer getWidth]) / $dbu}]
  dict set tracks $layer [list $offset $pitch $width]
}
set index 0
foreach bterm $order {
  set layer [lindex $pin_layers [expr {$index % 2}]]
  lassign [dict get $tracks $layer] offset pitch width
  set x [expr {$core_margin + ($index + 0.5) * $pin_step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x 0] \
    -pin_size [list $width 0.24] -force_to_die_boundary -placed_status
  incr index
}
puts "Floorplan: [llength $order] pins on the south edge"

# Insert taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
