source flow/settings.tcl
source flow/libraries.tcl

read_db $build/1_floorplan.odb

# SUPPLY NETS
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Met4 straps stop at the macros' halos, where the macros carry met4 pins
# and obstructions. Met5 runs over everything, out to the west and east
# edges, where the chip's grid feeds it.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
  -offset [expr {$strap_met4_pitch / 2}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
  -offset $strap_met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The macros' supply rings stand upright on met4 at their sides, so the
# met5 straps that cross a macro drop vias onto them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {sky130_sram_.*} \
  -orient {R0 MX MY R180} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] \
  -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}

pdngen

# FEED POINTS
# One point at each end of every met5 strap, half a strap width inside the
# die, in the form of the sign-off power sources.
set block [ord::get_db_block]
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set half [expr {$strap_met5_width / 2}]
set out [open $build/power_sources.txt w]
foreach net_name [list $power_net $ground_net] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      if {[$box xMin] <= [$die xMin]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$die xMin] / double($units) + $half}] $y]
      }
      if {[$box xMax] >= [$die xMax]} {
        lappend points [format {["met5", %.3f, %.3f]} [expr {[$die xMax] / double($units) - $half}] $y]
      }
    }
  }
  puts $out "sources.$net_name = \[[join $points {, }]\]"
  puts "power sources: [llength $points] feed points on $net_name"
}
close $out

check_power_grid -net $power_net
check_power_grid -net $ground_net

write_db $build/2_pdn.odb
write_def $build/2_pdn.def
