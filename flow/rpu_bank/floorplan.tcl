# Delta bank floorplan

source $::env(FLOW_DIR)/lib/outline.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# Find the SRAMs
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend rams $inst
  }
}
set rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $rams]
set ram_master [[lindex $rams 0] getMaster]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set pairs [expr {[llength $rams] / 2}]
puts "Floorplan: [llength $rams] SRAMs in $pairs pairs"

# Size the core from the swapped netlist and its growth up to sign-off, so
# that cells, taps and SRAMs fill it to the specification's utilization in
# the final layout. Taps add about 1%.
set core_area [expr {[instance_area] * 1.01 * (1 + $sign_off_growth) / $utilization}]

# Make the bank as tall as the top's south arm leaves beside the band. With
# the top 3:2 and its width set by three banks, that is the bank's width less
# a fixed amount, and the core follows from its area.
set height_offset [expr {(2 * $top_channel - $top_edge) / 3.0 - $band_width}]
set core_width [expr {(-$height_offset + sqrt($height_offset ** 2 + 4 * $core_area)) / 2}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {floor(($core_width + $height_offset) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "Floorplan: core %.2f x %.2f um, outline %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_script

# Place the SRAMs in back-to-back pairs along the south edge, with equal
# columns of logic between them and at both ends. The pair k holds word k of
# both groups (bits 64k to 64k+63 of a half-row), so that the group select of
# one bit sees both of its SRAMs. Group 0 faces west, group 1 east (MY).
set channel [expr {($core_width - $pairs * 2 * $ram_width) / ($pairs + 1)}]
puts [format "Floorplan: %.2f um logic columns beside the SRAM pin edges" $channel]
for {set k 0} {$k < $pairs} {incr k} {
  set x [expr {$core_margin + $channel + $k * (2 * $ram_width + $channel)}]
  set west [lindex $rams $k]
  set east [lindex $rams [expr {$k + $pairs}]]
  place_macro -macro_name [$west getName] -location [list $x $core_margin] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $ram_width}] $core_margin] -orientation MY
}
foreach ram $rams {
  $ram setPlacementStatus FIRM
}

# Order the port pins from west to east: the data link, then the parity and
# result links with their bits interleaved, then allocation, ready, error,
# clock, reset and scan. The top's band widths count on this map.
proc bus_bits {block bus} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] match bit]} {
      lappend bits [list $bit $bterm]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  return $ordered
}

proc port_pins {block names} {
  set pins {}
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
      lappend pins $bterm
    } else {
      lappend pins {*}[bus_bits $block $name]
    }
  }
  return $pins
}

set data_link [port_pins $block {dl_valid dl_kind dl_slot dl_beat dl_data dl_credit}]
set parity_link [port_pins $block {pl_valid pl_half pl_slot pl_beat rl_valid}]
foreach p [bus_bits $block pl_p] q [bus_bits $block pl_q] result_p [bus_bits $block rl_p] result_q [bus_bits $block rl_q] {
  lappend parity_link $p $q $result_p $result_q
}
set control [port_pins $block {al_valid al_slot al_coef rd_valid rd_slot er_valid er_slot clk rst_n scan_en scan_in scan_out}]
set order [concat $data_link $parity_link $control]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "Floorplan: the pin map holds [llength $order] of [llength [$block getBTerms]] ports"
}
puts "Floorplan: [llength $data_link] data link, [llength $parity_link] parity and result, [llength $control] other pins"

# Spread them evenly over the north edge, alternately on M3 and M5, each on
# a track of its layer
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
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $die_height] \
    -pin_size [list $width 0.24] -force_to_die_boundary -placed_status
  incr index
}

# Insert taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
