source flow/settings.tcl
source flow/corners.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]

# PARASITICS
# Each scene takes the extraction of the round before at its corner, which
# ECO_SPEFS names. Nets that the round changes fall back to the placement
# estimates, which foretell the max rules.
estimate_parasitics -placement
foreach {scene corner} $timing_corners {
  read_spef -corner $scene [dict get $::env(ECO_SPEFS) $corner]
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
puts "before the round, clk at [get_property [get_clocks clk] period] ns"
report_scene_slack

# FROZEN PARTS
# Clock nets and the cells that drive them keep their cells and sinks.
# Macros and pins are fixed in the database already.
set clock_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] setDoNotTouch 1
      incr clock_cells
    }
  }
}
puts "held: $clock_cells clock tree cells"

# PLACES BEFORE THE EDITS
remove_fillers
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# EDITS
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
source $::env(ECO_EDITS)
puts "after the edits, on estimates for the changed nets"
report_scene_slack

# LEGALIZATION
# Unchanged cells are locked, so that only new, resized and moved cells find
# sites, and their neighbours stay where the routes expect them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a pin of a new, resized or moved cell loses its wires.
set changed 0
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "changed cells: $changed, nets to route: [dict size $nets]"

# ROUTING
global_route -end_incremental -congestion_report_file $build/5_1_groute_congestion.rpt
set route_options [list -output_drc $build/5_route_drc.rpt -bottom_routing_layer met1 \
  -top_routing_layer met4 -verbose 1]
detailed_route {*}$route_options
set file [open $build/5_route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $file]]
close $file
set antennas [check_antennas -report_file $build/5_route_antennas.rpt]
puts "router markers: $markers, antenna nets: $antennas"

write_db $build/5_route.odb
write_def $build/5_route.def
