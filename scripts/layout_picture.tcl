# ---------------------------------------------------------------
# layout_picture.tcl : writes the README's layout picture
# ---------------------------------------------------------------

# Run in a plain session; the picture is drawn by a hidden GUI. Cells are
# coloured by unit, with the SRAMs, pins and the wires of M4 to M7. M1 to
# M3 would cover the cells at this size.
proc draw_picture {} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach layer {M1 M2 M3 V1 V2 V3 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  save_image -resolution 0.3 $::env(USFD_PICTURE)
}

read_db $::env(USFD_DB)
gui::show "draw_picture" false
