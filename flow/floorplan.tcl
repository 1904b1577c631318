source flow/settings.tcl
source flow/libraries.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $design
source $build/floorplan_plan.tcl

# OUTLINE
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40

# MACROS
# The walls are filled by query: every instance of the master under the
# unit's hierarchy, in name order, takes the next slot of its kind.
set block [ord::get_db_block]
set captures {}
foreach {kind master pattern} [list \
    line_buffer $line_buffer_macro $line_buffer_pattern \
    cand_list $cand_list_macro $cand_list_pattern] {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  set slots {}
  foreach slot $macro_slots {
    if {[lindex $slot 0] eq $kind} {
      lappend slots $slot
    }
  }
  if {[llength $names] != [llength $slots]} {
    error "floorplan: [llength $names] $master under $pattern for [llength $slots] slots"
  }
  foreach name $names slot $slots {
    lassign $slot kind wall x y orient capture
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend captures $name $capture
    puts [format "macro %-60s %-6s %9.2f %9.2f %s" $name $wall $x $y $orient]
  }
}

# CHANNELS
# Soft blockages keep the placer out of the pin-access strips, the row
# channels outside the capture regions, the column channels and their
# mouths, which are left to the wires of the hidden ports. A density cap
# leaves room in the south gap for the AHB slave at its pins.
foreach blockage $placement_blockages {
  lassign $blockage box density
  if {$density eq "soft"} {
    create_blockage -region $box -soft
  } else {
    create_blockage -region $box -max_density $density
  }
}

# PINS
foreach place $pin_places {
  lassign $place name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source flow/scan_swap.tcl

# CAPTURE REGISTERS
# The cells of each macro's wrapper, its capture registers among them, go
# into the region of its slot along the read pins, so that only the
# captured data leave the macro's edge. This follows the scan swap, which
# makes the flops anew.
set units [$block getDbUnitsPerMicron]
foreach {name capture} $captures {
  set region [odb::dbRegion_create $block "capture_$name"]
  odb::dbBox_create $region {*}[lmap value $capture {expr {round($value * $units)}}]
  set prefix [string range $name 0 [string last . $name]]
  set members 0
  foreach inst [$block getInsts] {
    if {[$inst getName] ne $name && [string first $prefix [$inst getName]] == 0} {
      $region addInst $inst
      incr members
    }
  }
  puts "capture region of $name: $members cells in $capture"
}

# WALL FENCES
# Units that leave the band stand in fences in the walls' free rows, and
# no other cell stands there.
foreach fence $wall_fences {
  lassign $fence channel box members
  set region [odb::dbRegion_create $block "wall_[llength [$block getRegions]]"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $units)}}]
  set count 0
  foreach name $members {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "floorplan: fence in $channel names $name, which the netlist lacks"
    }
    $region addInst $inst
    incr count
  }
  puts "wall fence in $channel: $count cells in $box"
}

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
