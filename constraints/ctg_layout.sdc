# MODE
# The layout times the func constraints with scan_en and test_mode free, so
# that repair sees the slew of their buffer trees, which case analysis hides,
# and the shift paths get hold repair. Sign-off holds both ports in each mode.
set ::layout_test_ports 1
source [file join [file dirname [info script]] ctg_func.sdc]

# TEST PORTS
# The tester takes 20% of the period outside, as for the scan chains.
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$at_clk -max 2.0 $test_inputs
set_input_delay {*}$at_clk -min 0.0 $test_inputs
