# CLOCKS
# The tester drives both clocks at 25 MHz while the chains shift.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.20 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# MODE
# Shift mode holds scan shift on and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds the synchronized resets released.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] ctg_common.sdc]

# PORTS
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_hclk [at_mean_arrival hclk]

# Streams
set stream_inputs [get_ports {pix_tdata[*] pix_tvalid pix_tuser[*] pix_tlast tmpl_tready}]
set_input_delay {*}$at_clk -max 8.0 $stream_inputs
set_input_delay {*}$at_clk -min 0.0 $stream_inputs
set stream_outputs [get_ports {pix_tready tmpl_tdata[*] tmpl_tvalid tmpl_tlast}]
set_output_delay {*}$at_clk -max 8.0 $stream_outputs
set_output_delay {*}$at_clk -min 0.0 $stream_outputs

# AHB-Lite
set bus_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hmastlock hready hwdata[*]}]
set_input_delay {*}$at_hclk -max 8.0 $bus_inputs
set_input_delay {*}$at_hclk -min 0.0 $bus_inputs
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$at_hclk -max 8.0 $bus_outputs
set_output_delay {*}$at_hclk -min 0.0 $bus_outputs
# hresetn also feeds a clk reset synchronizer straight from the pin, so this bound is the crossing's 10 ns after the 8 ns outside.
set_max_delay 18.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]

# Reset pin
# Without an input delay rst_n counts as unconstrained, although the common file bounds it.
set_input_delay {*}$at_clk 0.0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$at_clk -max 8.0 $clk_scan_inputs
set_input_delay {*}$at_clk -min 0.0 $clk_scan_inputs
set_output_delay {*}$at_clk -max 8.0 $clk_scan_outputs
set_output_delay {*}$at_clk -min 0.0 $clk_scan_outputs
set_input_delay {*}$at_hclk -max 8.0 $hclk_scan_inputs
set_input_delay {*}$at_hclk -min 0.0 $hclk_scan_inputs
set_output_delay {*}$at_hclk -max 8.0 $hclk_scan_outputs
set_output_delay {*}$at_hclk -min 0.0 $hclk_scan_outputs
