# ---------------------------------------------------------------
# pdn.tcl : power grid, M1 to M7 with supply pins on M7
# ---------------------------------------------------------------

source $::env(USFD_FLOW)/setup.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

# The straps of each layer alternate VDD and VSS at half their pitch. M7
# carries the block's supply pins, and M8 and M9 stay for the chip grid.
proc usfd::straps {layer strap} {
  lassign $strap width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2.0 - $width}] -offset $offset
}

define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
usfd::straps M5 $usfd::m5_strap
usfd::straps M6 $usfd::m6_strap
usfd::straps M7 $usfd::m7_strap

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen packs V6 cuts 34 nm apart where the rules ask for 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ---------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------

# The SRAM supplies are M4 bars across each macro. The core M5 straps
# that pass over a macro drop onto them.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -voltage_domains CORE -halo [lrepeat 4 $::env(MACRO_ROWS_HALO_X)]
add_pdn_connect -grid sram -layers {M4 M5}
