# REPAIR ON EXTRACTED WIRES
# Each round repairs setup, hold and the electrical limits on a fresh
# extraction with the max rules, routes the changed nets again and keeps the
# round only if it gained. The scan enable's tree, under case analysis, is
# repaired for slew as well.
repair_routed_timing -rounds $routed_rounds -setup_margin $routed_setup_margin \
  -hold_margin $routed_hold_margin -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $routed_rules] \
  -design_args [concat -case_ports $repair_design_options] -route_args $route_options
