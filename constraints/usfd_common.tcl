# ---------------------------------------------------------------
# usfd_common.tcl : port environment, derates and crossings
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Port environment
# ---------------------------------------------------------------

# Views leave it out, as write_timing_model adds its delay at clk to every arc.
if {![info exists ::env(USFD_NO_DRIVING_CELL)] || $::env(USFD_NO_DRIVING_CELL) ne "1"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ---------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM Liberty views are typical only, so the macros' own arcs carry
# twice the margin of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------
# Asynchronous reset inputs
# ---------------------------------------------------------------

# Both resets are asynchronous. rst_n reaches only the first stage of its
# reset synchronizer, and hresetn only the set pins of both stages of its
# own, which assert the fabric reset at once and release it two hclk edges
# after the pin rises. The zero input delays only give the paths a
# launching clock, since the bound below replaces their setup and recovery
# checks.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

# A reset edge may arrive at any time. One clk period bounds the wire to
# the synchronizer, which leaves the rest of the cycle for its first stage
# to settle, and bounds the fabric reset's assertion from hresetn through
# the set pins to the bus slave's flip-flops.
set reset_ports [get_ports {rst_n hresetn}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
# No hold or removal check applies to an asynchronous input (see the bound
# above).
set_false_path -hold -from $reset_ports

# ---------------------------------------------------------------
# Crossings between clk and hclk
# ---------------------------------------------------------------

# First stages of the two-flop synchronizers that a clock captures
proc synchronizer_inputs {clock} {
  set pins {}
  foreach cell [get_cells -quiet {*/meta$*}] {
    # Tie cells that synthesis names after a stage are skipped.
    set clock_pin [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    if {[llength $clock_pin] == 0} continue
    if {[get_full_name [get_property $clock_pin clocks]] eq $clock} {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  return $pins
}

set clk_sync_inputs  [synchronizer_inputs clk]
set hclk_sync_inputs [synchronizer_inputs hclk]

# clk and hclk are asynchronous. The bridge request enters an hclk-to-clk
# synchronizer whose first stage gets one clk period, which leaves the rest
# of the cycle for it to settle. Hold across asynchronous clocks is
# meaningless and is cut below.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to $clk_sync_inputs
# Hold across asynchronous clocks (see the synchronizer bound above)
set_false_path -hold -from [get_clocks hclk] -to $clk_sync_inputs

# The bridge acknowledge, the interrupt level and the compute reset enter
# clk-to-hclk synchronizers, bounded to one clk period as above.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to $hclk_sync_inputs
# Hold across asynchronous clocks (see the synchronizer bound above)
set_false_path -hold -from [get_clocks clk] -to $hclk_sync_inputs

# The bridge holds the address, direction and write data from the cycle
# that raises the request, and the clk side loads them two clk edges after
# the request's first stage at the earliest. One clk period keeps them
# ahead of the synchronized request.
set held_request [get_cells {u_ahb/req_addr* u_ahb/req_write* u_ahb/req_wdata*}]
set_max_delay 1250 -ignore_clock_latency -from $held_request -to [get_clocks clk]
# Hold across asynchronous clocks (see the held request bound above)
set_false_path -hold -from $held_request -to [get_clocks clk]

# The response (read data and error flag) is held from the cycle that
# raises the acknowledge, and hclk loads it two hclk edges after the
# acknowledge's first stage at the earliest. Bounded as above.
set held_response [get_cells {u_bridge/rsp_rdata* u_bridge/rsp_error*}]
set_max_delay 1250 -ignore_clock_latency -from $held_response -to [get_clocks hclk]
# Hold across asynchronous clocks (see the held response bound above)
set_false_path -hold -from $held_response -to [get_clocks hclk]
