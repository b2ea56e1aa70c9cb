# ---------------------------------------------------------------
# usfd_func.sdc : functional mode constraints (ps, fF)
# ---------------------------------------------------------------

if {[info exists ::env(USFD_CONSTRAINTS)]} {
  set constraints $::env(USFD_CONSTRAINTS)
} else {
  set constraints constraints
}

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

create_clock -name hclk -period 4000 [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold  8   [get_clocks hclk]

# scan_en stays free here, so that its own paths and the scan-in paths
# are timed at speed. The shift mode holds it at 1.

source $constraints/usfd_common.tcl

# ---------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ---------------------------------------------------------------

source /opt/signoff/sdc.tcl
set at_clk  [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Sample bus, west in and east out
set_input_delay  {*}$at_clk -max 625 [get_ports smp_in*]
set_input_delay  {*}$at_clk -min 0   [get_ports smp_in*]
set_output_delay {*}$at_clk -max 625 [get_ports smp_out*]
set_output_delay {*}$at_clk -min 0   [get_ports smp_out*]

# Result port
set_input_delay  {*}$at_clk -max 650 [get_ports res_ready]
set_input_delay  {*}$at_clk -min 0   [get_ports res_ready]
set_output_delay {*}$at_clk -max 650 [get_ports {res_data* res_valid}]
set_output_delay {*}$at_clk -min 0   [get_ports {res_data* res_valid}]

# AHB-Lite slave and interrupt
set ahb_inputs  [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp irq}]
set_input_delay  {*}$at_hclk -max 2000 $ahb_inputs
set_input_delay  {*}$at_hclk -min 0    $ahb_inputs
set_output_delay {*}$at_hclk -max 2000 $ahb_outputs
set_output_delay {*}$at_hclk -min 0    $ahb_outputs

# Scan, 40% of the period. Chains 0 to 6 shift on clk and chain 7 on
# hclk. The tester drives scan_en against clk.
set clk_scan  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set hclk_scan [get_ports {scan_in[7]}]
set_input_delay {*}$at_clk  -max 500  [get_ports scan_en]
set_input_delay {*}$at_clk  -min 0    [get_ports scan_en]
set_input_delay {*}$at_clk  -max 500  $clk_scan
set_input_delay {*}$at_clk  -min 0    $clk_scan
set_input_delay {*}$at_hclk -max 1600 $hclk_scan
set_input_delay {*}$at_hclk -min 0    $hclk_scan

# scan_en reaches the hclk registers and the SE pins of chain 7 as a
# crossing from clk. The tester changes it only while both clocks are
# held, so one clk period bounds it like the synchronizer inputs.
set_max_delay 1250 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks hclk]
# Hold across asynchronous clocks (see the scan_en bound above)
set_false_path -hold -from [get_ports scan_en] -to [get_clocks hclk]

set clk_scan_out  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set hclk_scan_out [get_ports {scan_out[7]}]
set_output_delay {*}$at_clk  -max 500  $clk_scan_out
set_output_delay {*}$at_clk  -min 0    $clk_scan_out
set_output_delay {*}$at_hclk -max 1600 $hclk_scan_out
set_output_delay {*}$at_hclk -min 0    $hclk_scan_out
