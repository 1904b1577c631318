source flow/settings.tcl
source flow/libraries.tcl

read_db $build/2_pdn.odb
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
flow_hook estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# GLOBAL PLACEMENT
# Timing-driven, and without the global-route layer adjustments. Read by the
# placer, they once swelled the cells until the rest overflowed. With the
# present walls they change the overflow by a few gcells either way.
set_placement_padding -masters $tie_cell -left 1 -right 1
if {[info exists group_gate_pattern]} {
  source flow/group_registers.tcl
}
global_placement -timing_driven -density $place_density

write_db $build/3_1_global.odb
write_def $build/3_1_global.def
