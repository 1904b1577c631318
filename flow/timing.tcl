source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
estimate_parasitics -placement

# Endpoints are the registers under the given hierarchy, at the clock
# period that the constraints take from the environment.
set scope $::env(TIMING_SCOPE)
set registers [get_cells -quiet -filter "is_sequential == true" $scope]
puts "timing of [llength $registers] registers under $scope, clk period [get_property [get_clocks clk] period] ns"
report_checks -path_delay max -to $registers -group_path_count 10 -format end
report_checks -path_delay max -to $registers -group_path_count 3 -format full_clock_expanded
