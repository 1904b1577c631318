source flow/settings.tcl
set timing_corners {ss_100C_1v60 ss_100C_1v60}
source flow/corners.tcl

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CLOCK TREES
# The skew bound leaves half of the 0.6 ns allowed for routing and the other
# corners. Inverters join the large buffers because they take about half a
# buffer's delay at ss, which cut the insertion delay from 7.6 to 5.1 ns.
# The smallest inverter slowed the upper levels. A sink slew aim of 0.18 ns
# at ss took the routed skew from 0.63 to 0.51 ns for 0.09 ns more insertion,
# where a skew bound of 0.25 ns cost 0.7 ns of insertion. The tree is built
# without a non-default rule, and the route stage gives one to its upper
# levels once timing repair is done.
set cts_max_skew 0.3
set cts_max_sink_slew 0.18
set cts_root_cell sky130_fd_sc_hd__clkbuf_16
set cts_cells {
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16
}
set_placement_padding -masters $tie_cell -left 1 -right 1
flow_hook clock_tree

# LEGALIZATION
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_cts
report_clock_latency -digits 3
report_clock_skew -digits 3
report_design_area

write_db $build/4_1_cts.odb
write_def $build/4_1_cts.def
