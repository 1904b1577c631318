source flow/settings.tcl
source flow/libraries.tcl

read_db $build/3_place.odb
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
flow_hook estimates

# LAYERS
# Signals stay on met1 to met4, since met5 carries the grid. The reductions
# leave room on met1 and met2 for pin access, and only here: the placer
# reads them too and swelled the cells of a flat block with them.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -verbose \
  -congestion_report_file $build/4_groute_congestion.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $build/4_groute.odb
write_def $build/4_groute.def
