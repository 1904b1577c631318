# CLOCKS
set clk_period 10.0
if {[info exists ::env(CLK_PERIOD)]} {
  set clk_period $::env(CLK_PERIOD)
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.60 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# The layout constraints leave both test ports free (layout_test_ports).
if {![info exists ::layout_test_ports]} {
  # Mission mode holds scan shift off.
  set_case_analysis 0 [get_ports scan_en]
  # Mission mode leaves the synchronized resets to their synchronizers.
  set_case_analysis 0 [get_ports test_mode]
}

source [file join [file dirname [info script]] ctg_common.sdc]

# PORTS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Pixel stream
set pixel_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser[*] pix_tlast}]
set_input_delay {*}$at_clk -max 3.8 $pixel_inputs
set_input_delay {*}$at_clk -min 0.0 $pixel_inputs
set_output_delay {*}$at_clk -max 3.8 [get_ports pix_tready]
set_output_delay {*}$at_clk -min 0.0 [get_ports pix_tready]

# Template stream
set_input_delay {*}$at_clk -max 4.8 [get_ports tmpl_tready]
set_input_delay {*}$at_clk -min 0.0 [get_ports tmpl_tready]
set template_outputs [get_ports {tmpl_tdata[*] tmpl_tvalid tmpl_tlast}]
set_output_delay {*}$at_clk -max 4.8 $template_outputs
set_output_delay {*}$at_clk -min 0.0 $template_outputs

# AHB-Lite, with hresetn timed like the bus
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$at_hclk -max 9.0 $bus_inputs
set_input_delay {*}$at_hclk -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$at_hclk -max 9.0 $bus_outputs
set_output_delay {*}$at_hclk -min 0.0 $bus_outputs
# hresetn also feeds a clk reset synchronizer straight from the pin, so this bound is the crossing's 10 ns after the bus's 9 ns outside.
set_max_delay 19.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Reset pin
# Without an input delay rst_n counts as unconstrained, although the common file bounds it.
set_input_delay {*}$at_clk 0.0 [get_ports rst_n]

# Scan chains
# Nothing outside uses them in this mode. The tester takes 20% of the
# period outside, as in shift mode, which is 2 ns of the core clock and
# 4 ns of the bus clock.
set_input_delay {*}$at_clk -max 2.0 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 2.0 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outputs
set_input_delay {*}$at_hclk -max 4.0 $hclk_scan_inputs
set_input_delay {*}$at_hclk -min 0.0 $hclk_scan_inputs
set_output_delay {*}$at_hclk -max 4.0 $hclk_scan_outputs
set_output_delay {*}$at_hclk -min 0.0 $hclk_scan_outputs
