read_db $::env(IMAGE_ODB)

# VIEW
# save_image draws only from a window, so the view is set up in a hidden one.
# The supply grid and the blockages are left out, so that the cells, macros
# and, for a routed database, the signal and clock wires show.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  if {[info exists ::env(IMAGE_WIRES)]} {
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  save_image -width 1000 $::env(IMAGE_PNG)
} false
