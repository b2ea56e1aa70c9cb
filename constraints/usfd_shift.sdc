# ---------------------------------------------------------------
# usfd_shift.sdc : scan shift mode constraints (ps, fF)
# ---------------------------------------------------------------

if {[info exists ::env(USFD_CONSTRAINTS)]} {
  set constraints $::env(USFD_CONSTRAINTS)
} else {
  set constraints constraints
}

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# The tester holds scan_en high for the whole shift, which selects the
# scan inputs of every flip-flop and opens the root clock gates.
set_case_analysis 1 [get_ports scan_en]

source $constraints/usfd_common.tcl

# ---------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ---------------------------------------------------------------

# The tester drives and strobes every port 4.0 ns from its clock edge.
source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Sample bus and result port
set clk_inputs  [get_ports {smp_in* res_ready}]
set clk_outputs [get_ports {smp_out* res_data* res_valid}]
set_input_delay  {*}$at_clk -max 4000 $clk_inputs
set_input_delay  {*}$at_clk -min 0    $clk_inputs
set_output_delay {*}$at_clk -max 4000 $clk_outputs
set_output_delay {*}$at_clk -min 0    $clk_outputs

# AHB-Lite slave and interrupt
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay  {*}$at_hclk -max 4000 $ahb_inputs
set_input_delay  {*}$at_hclk -min 0    $ahb_inputs
set_output_delay {*}$at_hclk -max 4000 $ahb_outputs
set_output_delay {*}$at_hclk -min 0    $ahb_outputs

# Scan chains 0 to 6 shift on clk and chain 7 on hclk.
set clk_scan  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set hclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$at_clk  -max 4000 $clk_scan
set_input_delay {*}$at_clk  -min 0    $clk_scan
set_input_delay {*}$at_hclk -max 4000 $hclk_scan
set_input_delay {*}$at_hclk -min 0    $hclk_scan

set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_out [get_ports {scan_out[7]}]
set_output_delay {*}$at_clk  -max 4000 $clk_scan_out
set_output_delay {*}$at_clk  -min 0    $clk_scan_out
set_output_delay {*}$at_hclk -max 4000 $hclk_scan_out
set_output_delay {*}$at_hclk -min 0    $hclk_scan_out
