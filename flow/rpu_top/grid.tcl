# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Centre the bump columns on the partitions' centre lines
source $::env(FLOW_DIR)/rpu_top/bump_columns.tcl
set m9_spacing [expr {$m9_pitch / 2 - $m9_width}]
set m9_offset [expr {fmod($column_origin - $m9_pitch / 4, $m9_pitch)}]

# Rails and straps of the top's own rows, M7 over the whole top, and M8
# and M9 under the bumps
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing 0.144 -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Pitch the cuts above M6 by hand, because the default via arrays break the
# kit's V6 and V8 spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# M7 over each partition, with a dense group of straps on its centre line.
# The drop analysis draws a partition's whole current from its supply pins
# at that line, so the group sets the partition's own share of the drop.
foreach cell $black_boxes {
  set master [[ord::get_db] findMaster $cell]
  set centre [expr {[ord::dbu_to_microns [$master getWidth]] / 2}]
  set first [expr {$centre - $m7_group_pitch / 4}]
  set lattice [expr {fmod($first, $m7_pitch)}]
  set group [expr {$first - $m7_group_pitch * $m7_group_count}]
  define_pdn_grid -name $cell -voltage_domains Core -macro -cells $cell -grid_over_boundary
  add_pdn_stripe -grid $cell -layer M7 -width $m7_width -spacing [expr {$m7_group_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $lattice
  add_pdn_stripe -grid $cell -layer M7 -width $m7_width -spacing [expr {$m7_group_pitch / 2 - $m7_width}] \
    -pitch $m7_group_pitch -offset $group -number_of_straps [expr {2 * $m7_group_count + 1}]
  add_pdn_connect -grid $cell -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid $cell -layers {M7 M8} -cut_pitch 0.114
}

pdngen
