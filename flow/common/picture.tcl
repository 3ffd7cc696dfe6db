# Layout picture of a database
read_db $::env(PICTURE_ODB)

# Show cells, pins and straps without the rails, and write a small image
set view {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  # PICTURE_SIGNALS=1 leaves the supply nets out, so that signal wires show
  if {[info exists ::env(PICTURE_SIGNALS)] && $::env(PICTURE_SIGNALS)} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }
  gui::fit
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
}
gui::show $view false
puts "picture: wrote $::env(PICTURE_PNG)"
