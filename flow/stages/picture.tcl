# Layout picture

read_db $::env(PICTURE_DB)

# Show cells, macros, pins and blockages, without supply nets or routing.
# Draw at 1,600 pixels across, but never coarser than 0.15 um a pixel, at
# which the viewer stops drawing single cells.
set drawing {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set die [[ord::get_db_block] getDieArea]
  set size [ord::dbu_to_microns [expr {max([$die dx], [$die dy])}]]
  save_image -resolution [expr {min(0.15, $size / 1600.0)}] $::env(PICTURE)
}
gui::show $drawing false
puts "Picture: $::env(PICTURE)"
