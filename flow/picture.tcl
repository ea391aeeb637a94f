read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(PICTURE_DATABASE)

# The layout is drawn off screen, so the image is saved from within the
# viewer's own session.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible false
  # clock picture: the routed clock nets over the placement
  if {[info exists ::env(PICTURE_CLOCK)] && $::env(PICTURE_CLOCK)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Clock" visible true
  }
  save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_FILE)
} false
