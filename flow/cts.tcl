source flow/settings.tcl
set timing_corners {ss_100C_1v60 ss_100C_1v60}
source flow/corners.tcl

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREES
# The builder's settings stand in flow/settings.tcl.
set_placement_padding -masters $tie_cell -left 1 -right 1
if {[info exists trunk_clock]} {
  source flow/clock_trunk.tcl
}
flow_hook clock_tree

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_latency -digits 3
report_clock_skew -digits 3

# TRUNK BUDGET
# The trunk's delay at ss is judged here, before routing.
if {[info exists trunk_clock]} {
  set root_pin [get_pins [lindex $trunk_buffers end]/$output]
  report_arrival -digits 3 $root_pin
  set root [rising_arrival $trunk_clock $root_pin]
  if {$root eq "" || $root > $trunk_budget} {
    error "clock trunk: arrival '$root' ns at the root, over the budget of $trunk_budget ns"
  }
  puts [format "clock trunk: %.3f ns at the root, budget %.3f ns" $root $trunk_budget]
}
report_design_area

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
