source flow/settings.tcl
source flow/libraries.tcl

read_db $build/3_1_global.odb
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
flow_hook estimates
set_routing_layers -signal $signal_layers -clock $clock_layers

# SCAN CHAINS
# The chains come from the global placement, ordered by location within
# each clock domain. A scan output that synthesis tied low now takes the
# output of its chain's last flop.
source $build/3_2_scan_chains.tcl
set block [ord::get_db_block]
foreach chain $scan_chains {
  lassign $chain scan_in scan_out domain flops
  set port [$block findBTerm $scan_in]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $scan_in]
    $port connect $net
  }
  foreach name $flops {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan"]
      $output connect $net
    }
  }
  set port [$block findBTerm $scan_out]
  set tied [$port getNet]
  $port disconnect
  $port connect $net
  # The tie cell goes too, unless its other output still drives a net.
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [[lindex [$tied getITerms] 0] getInst]
    set busy 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $tied} {
        set busy 1
      }
    }
    if {!$busy} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tied
    }
  }
  puts "scan chain $scan_in -> $scan_out: [llength $flops] flops on $domain"
}

# PORT BUFFERS
# Every switching port gets a buffer of its own at its pin. The buffer pass
# skips inputs under case analysis, so those take one by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach name $case_ports {
  insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name ${name}_port -net_name ${name}_buffered
}

# REPAIR
# Each tie output gets a tie cell of its own next to its load.
estimate_parasitics -placement
repair_tie_fanout -separation $tie_separation $tie_cell/LO
repair_tie_fanout -separation $tie_separation $tie_cell/HI
flow_hook repair_design
if {[info exists spare_pitch]} {
  source flow/spares.tcl
}

# LEGALIZATION
# The density caps over the channels served the global placement. Taps
# stand under them, which legalization and check_placement refuse.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# TIMING AT ss_100C_1v60
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/3_place.odb
write_def $build/3_place.def
