read_db $::env(IMAGE_ODB)

# VIEW
# save_image draws only from a window, so the view is set up in a hidden one.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  save_image -width 600 $::env(IMAGE_PNG)
} false
