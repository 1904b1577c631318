# CLOCK TRUNK
# Large clock cells carry the clock from its pin to a root at the centroid
# of its sinks, down the clock corridor and then across the band, at most
# one trunk pitch apart. The trunk keeps its cells and gets a rule of twice
# the width and spacing on the clock layers, and the tree builder builds
# below the root.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port [$block findBTerm $trunk_clock]
set clock_net [$port getNet]

# SINKS
# Register and macro clock pins, through the clock gates
set sinks {}
set nets [list $clock_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend sinks $inst
    }
  }
}
set sum_x 0.0
set sum_y 0.0
foreach inst $sinks {
  set box [$inst getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set root_x [expr {$sum_x / [llength $sinks]}]
set root_y [expr {$sum_y / [llength $sinks]}]

# PATH
# Down from the pin to the root's height, then west to the root
set pin_box [$port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
set core [$block getCoreArea]
set corridor_x [expr {min($pin_x, [$core xMax] - $trunk_corridor_inset * $units)}]
set down [expr {abs($pin_y - $root_y)}]
set across [expr {abs($corridor_x - $root_x)}]
set length [expr {$down + $across}]
set count [expr {int(ceil($length / ($trunk_pitch * $units)))}]
# The cells, one more than the steps, go in pairs where they invert, so that
# the root keeps the pin's edge.
if {[get_property [lindex [get_lib_cells */$trunk_cell] 0] is_inverter] && $count % 2 == 0} {
  incr count
}
set step [expr {$length / $count}]

# CELLS
# The first cell stands at the pin, so that the port drives no long wire,
# and the last at the root.
set master [[ord::get_db] findMaster $trunk_cell]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$mterm getIoType] eq "INPUT"} {
    set input [$mterm getName]
  } elseif {[$mterm getIoType] eq "OUTPUT"} {
    set output [$mterm getName]
  }
}
set loads [$clock_net getITerms]
set net $clock_net
set trunk_nets [list [$clock_net getName]]
set trunk_buffers {}
for {set index 1} {$index <= $count + 1} {incr index} {
  set distance [expr {($index - 1) * $step}]
  if {$distance <= $down} {
    set x $corridor_x
    set y [expr {$pin_y + ($root_y < $pin_y ? -$distance : $distance)}]
  } else {
    set x [expr {$corridor_x + ($root_x < $corridor_x ? -1 : 1) * ($distance - $down)}]
    set y $root_y
  }
  set buffer [odb::dbInst_create $block $master "${trunk_clock}_trunk_$index"]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2.0)}] [expr {round($y - [$master getHeight] / 2.0)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $input] connect $net
  set net [odb::dbNet_create $block "${trunk_clock}_trunk_net_$index"]
  $net setSigType CLOCK
  [$buffer findITerm $output] connect $net
  lappend trunk_nets [$net getName]
  lappend trunk_buffers [$buffer getName]
  puts [format "clock trunk: %s at (%.1f, %.1f) um" [$buffer getName] [expr {$x / $units}] [expr {$y / $units}]]
}
set root_net $net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $root_net
}
puts [format "clock trunk: %d cells of %s over %.0f um from the pin to the root at (%.1f, %.1f) um, the centroid of %d sinks" \
  [llength $trunk_buffers] $trunk_cell [expr {$length / $units}] [expr {$root_x / $units}] [expr {$root_y / $units}] [llength $sinks]]

# RULE AND PROTECTION
# The root net is rebuilt by the tree builder and keeps the default rule.
create_ndr -name clock_trunk -width [list $trunk_layers *2] -spacing [list $trunk_layers *2]
foreach name [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net $name
}
set_dont_touch $trunk_buffers
set_dont_touch [lrange $trunk_nets 0 end-1]
