# ---------------------------------------------------------------
# timing_model.tcl : Liberty model of the macro at one corner
# ---------------------------------------------------------------

foreach name {USFD_CORNER USFD_LIBERTY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "timing_model: $name is not set" }
}

# A driving cell on clk would add its delay to every arc of the model.
set ::env(USFD_NO_DRIVING_CELL) 1
source flow/usfd/view_corner.tcl

# The model leaves out port delays, loads and derates by itself.
write_timing_model -library_name usfd_$::env(USFD_CORNER) -cell_name usfd $::env(USFD_LIBERTY)
