source flow/settings.tcl
source flow/corners.tcl

read_db $build/4_1_cts.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# With the tree built, the port delays of the constraints count from the
# register nearest each clock's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_scene_slack

# ELECTRICAL REPAIR
flow_hook repair_design

# TIMING REPAIR
# Hold is repaired with the ff corner loaded beside ss. The estimates
# foretell extraction, so the margins cover only what routing detours add.
set setup_margin 0.1
set hold_margin 0.05
if {[info exists level_hold_margins]} {
  set hold_margin [dict get $level_hold_margins cts]
}
repair_timing -setup -setup_margin $setup_margin
flow_hook repair_hold

# LEGALIZATION
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_scene_slack
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/4_2_repair.odb
write_def $build/4_2_repair.def
