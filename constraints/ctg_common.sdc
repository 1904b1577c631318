# ENVIRONMENT
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view, which serves every corner with a wider derate.
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# ELECTRICAL
# The SRAM address and mask pins are held to this limit, not to their own 0.04 ns.
set_max_transition 0.75 [current_design]

# CROSSINGS
# Paths from clk to hclk pass only through synchronizers and handshakes, so they get a bound in place of a clock check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The first synchronizer stage samples at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# Paths from hclk to clk pass only through synchronizers and handshakes, so they get a bound in place of a clock check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The first synchronizer stage samples at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# RESETS
# rst_n is asynchronous at the pin and reaches only reset synchronizers, so it is bounded like a crossing.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizers sample rst_n at any phase, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# SCAN CHAINS
# Chain 15 holds the hclk flops and chains 0 to 14 the clk flops.
set hclk_scan_inputs [get_ports {scan_in[15]}]
set hclk_scan_outputs [get_ports {scan_out[15]}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set clk_scan_inputs [get_ports $clk_scan_inputs]
set clk_scan_outputs [get_ports $clk_scan_outputs]
