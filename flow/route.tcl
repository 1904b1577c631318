source flow/settings.tcl
source flow/corners.tcl

read_db $build/4_2_repair.odb
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Layers and reductions as in the judging global route. Met5 carries the
# grid alone.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose -congestion_report_file $build/5_1_groute_congestion.rpt

# REPAIR ON GLOBAL ROUTES
# Detours of the global routes cost setup slack that the placement
# estimates did not show. Hold gets a smaller margin than after the tree:
# at 0.15 ns again, about 5,000 buffers went to ends that all met hold on
# the global routes already.
estimate_parasitics -global_routing
report_scene_slack
set setup_margin 0.1
set hold_margin 0.05
if {[info exists level_hold_margins]} {
  set hold_margin [dict get $level_hold_margins groute]
}
flow_hook repair_design
repair_timing -setup -setup_margin $setup_margin
flow_hook repair_hold

# Repair and legalization change nets all over the band, and an incremental
# route keeps the overflow of the routes that it does not touch, so the
# whole design is routed again.
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -verbose -congestion_report_file $build/5_1_groute_congestion.rpt

# ANTENNAS
# The SRAM views give every input a gate area, so nets into the macros are
# judged too. The margin leaves room for what detailed routing changes.
set diode_cell sky130_fd_sc_hd__diode_2
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas

# TIMING ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_scene_slack

# Up to two rounds of diode repair and detailed routing while the router's
# antenna check finds a net over the rule.
proc repair_routed_antennas {diode_cell route_options} {
  set rounds 0
  while {[check_antennas] > 0 && $rounds < 2} {
    repair_antennas $diode_cell -ratio_margin 30
    detailed_route {*}$route_options
    incr rounds
  }
}

# DETAILED ROUTE
# Long nets that the router detours can break the antenna rules again, so
# up to two more rounds of repair and routing follow.
set route_options [list -output_drc $build/5_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4 -verbose 1]
detailed_route {*}$route_options
repair_routed_antennas $diode_cell $route_options

# REPAIR AFTER ROUTING
# What the estimates missed is repaired on the extracted wires.
set routed_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
set routed_rounds 3
set routed_setup_margin 0.05
set routed_hold_margin 0.03
if {[info exists level_hold_margins]} {
  set routed_hold_margin [dict get $level_hold_margins routed]
}
flow_hook routed_repair

# ANTENNAS AFTER REPAIR
# The nets that the repair rerouted may break the rules again.
repair_routed_antennas $diode_cell $route_options
check_antennas -report_file $build/5_route_antennas.rpt

write_db $build/5_route.odb
write_def $build/5_route.def

# TIMING ON EXTRACTED WIRES
# Extraction drops the router's patches, so it follows the writes, and it
# refuses shorts, so it waits for a route without markers. The slow scene
# takes the max rules and the fast one the min rules.
if {[file size $build/5_route_drc.rpt] > 0} {
  puts "router markers left in $build/5_route_drc.rpt: no extracted timing"
} else {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {scene corner} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$corner.calibre
    write_spef $build/5_route_$scene.spef
    read_spef -corner $scene $build/5_route_$scene.spef
  }
  report_scene_slack
}
