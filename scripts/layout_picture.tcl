# ---------------------------------------------------------------
# layout_picture.tcl : writes the README's layout picture
# ---------------------------------------------------------------

# Run in a plain session; the picture is drawn by a hidden GUI.
proc draw_picture {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  save_image -resolution 0.5 $::env(USFD_PICTURE)
}

read_db $::env(USFD_DB)
gui::show "draw_picture" false
