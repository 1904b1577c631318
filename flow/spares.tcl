# SPARE CELLS
# Groups of spare cells on a square grid over the rows, placed after the
# tie and port buffers so that neither pass touches them, and before
# legalization, which gives them their sites. The scan chains come from the
# global placement, so the spare flops stay off them.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * $units)}]
lassign $spare_offset offset_x offset_y
set origin_x [expr {[$core xMin] + round($offset_x * $units)}]
set origin_y [expr {[$core yMin] + round($offset_y * $units)}]
set row_step [expr {round($::row_height * $units)}]

# ROWS BY GRID SQUARE
# Each square collects the pieces of row that it holds, their area and the
# centre of that area.
set squares {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set j [expr {int(floor(double($y + $row_step / 2 - $origin_y) / $pitch))}]
  set x [$box xMin]
  while {$x < [$box xMax]} {
    set i [expr {int(floor(double($x - $origin_x) / $pitch))}]
    set end [expr {min([$box xMax], $origin_x + ($i + 1) * $pitch)}]
    set length [expr {double($end - $x)}]
    set key [list $j $i]
    if {![dict exists $squares $key]} {
      dict set squares $key {area 0.0 sum_x 0.0 sum_y 0.0 pieces {}}
    }
    dict with squares $key {
      set area [expr {$area + $length * $row_step}]
      set sum_x [expr {$sum_x + $length * $row_step * ($x + $end) / 2.0}]
      set sum_y [expr {$sum_y + $length * $row_step * ($y + $row_step / 2.0)}]
      lappend pieces [list $x $end $y [$row getOrient]]
    }
    set x $end
  }
}

# CLOCK SINKS BY GRID SQUARE
# Register and macro clock pins of the spare clock, through the clock gates
set clock_net [[$block findBTerm $spare_clock] getNet]
set sinks_in {}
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
      continue
    }
    set box [$inst getBBox]
    set key [list [expr {int(floor(double(([$box yMin] + [$box yMax]) / 2 - $origin_y) / $pitch))}] \
      [expr {int(floor(double(([$box xMin] + [$box xMax]) / 2 - $origin_x) / $pitch))}]]
    dict incr sinks_in $key
  }
}

# GROUP PLACES
# A square with less than the minimum share of rows is left to its
# neighbours. The group stands at the row point nearest the centre of the
# square's rows.
set least [expr {$spare_min_rows * double($pitch) * $pitch}]
set places {}
set row_area 0.0
foreach key [lsort -index 0 -integer [lsort -index 1 -integer [dict keys $squares]]] {
  dict with squares $key {
    set row_area [expr {$row_area + $area}]
    if {$area < $least} {
      continue
    }
    set centre_x [expr {$sum_x / $area}]
    set centre_y [expr {$sum_y / $area}]
    set best ""
    foreach piece $pieces {
      lassign $piece x0 x1 y0 orient
      set x [expr {min(max($centre_x, $x0), $x1)}]
      set distance [expr {hypot($x - $centre_x, $y0 + $row_step / 2.0 - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $x $x0 $x1 $y0 $orient]
      }
    }
    set sinks [expr {[dict exists $sinks_in $key] ? [dict get $sinks_in $key] : 0}]
    lappend places [concat [lrange $best 1 end] $sinks]
  }
}

# CELLS
# Each group takes two adjacent rows, the flops in one and the gates and
# their tie cell in the other. Legalization moves them onto free sites.
set site_step [expr {round($::site_width * $units)}]
set database [ord::get_db]
proc spare_master {database name} {
  set master [$database findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}
set tie_master [spare_master $database $tie_cell]
set flop_master [spare_master $database $spare_flop]
set gate_line [list tie $tie_master]
foreach {type name} $spare_cells {
  lappend gate_line $type [spare_master $database $name]
}
set flop_line {}
for {set index 1} {$index <= $spare_flops} {incr index} {
  lappend flop_line flop$index $flop_master
}

proc line_width {line} {
  set width 0
  foreach {type master} $line {
    incr width [$master getWidth]
  }
  return $width
}

set kept {}
set spare_count 0
set spare_area 0.0
set group 0
set group_places {}
set flop_groups 0
foreach place $places {
  lassign $place x x0 x1 y orient sinks
  set name [format "spare_%03d" $group]
  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  set other_y [expr {$y + $row_step < [$core yMax] ? $y + $row_step : $y - $row_step}]
  set other_orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  # A group's flops join a leaf of the tree only where the square holds
  # clock sinks already. In an empty channel they would call for a branch
  # of their own, and such branches held the latest sinks.
  set lines [list $gate_line $other_y $other_orient]
  if {$sinks >= $spare_flop_sinks} {
    lappend lines $flop_line $y $orient
    incr flop_groups
  }
  set cells 0
  set area 0.0
  foreach {line line_y line_orient} $lines {
    set width [line_width $line]
    set start [expr {max($x0, min($x - $width / 2.0, $x1 - $width))}]
    set start [expr {$x0 + round(($start - $x0) / $site_step) * $site_step}]
    foreach {type master} $line {
      set inst [odb::dbInst_create $block $master ${name}_$type]
      $inst setOrient $line_orient
      $inst setLocation $start $line_y
      $inst setPlacementStatus PLACED
      set start [expr {$start + [$master getWidth]}]
      incr cells
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $units / $units}]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {$type eq "tie"} {
          if {$pin eq "LO"} {
            $iterm connect $low
          } elseif {$pin eq "HI"} {
            $iterm connect $high
          }
        } elseif {[$mterm getIoType] ne "INPUT"} {
          continue
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $high
        } else {
          $iterm connect $low
        }
      }
      if {![string match flop* $type]} {
        lappend kept ${name}_$type
      }
    }
  }
  lappend group_places [list $name [expr {$x / $units}] [expr {($y + $row_step / 2.0) / $units}] $cells $area \
    [expr {$sinks >= $spare_flop_sinks}]]
  incr spare_count $cells
  set spare_area [expr {$spare_area + $area}]
  incr group
}

# PROTECTION
# Repair keeps the gates, the tie cells and their nets. The flops stay free
# of dont_touch, since a later change connects them on the clock tree.
set_dont_touch $kept
foreach place $group_places {
  set_dont_touch [list [lindex $place 0]_low [lindex $place 0]_high]
}
puts [format "spare cells: %d groups, %d of them with flops, %d cells, %.0f um2, pitch %.1f um, flops clocked by %s" \
  $group $flop_groups $spare_count $spare_area $spare_pitch [$clock_net getName]]

# REACH
# Distance from points every 10 um along every row to the nearest group,
# looked up among the groups of the 25 squares around each point
set buckets {}
foreach place $group_places {
  lassign $place name x y
  set key [list [expr {int(floor(($x - $origin_x / $units) / $spare_pitch))}] \
    [expr {int(floor(($y - $origin_y / $units) / $spare_pitch))}]]
  dict lappend buckets $key [list $x $y]
}
set distances {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + $row_step / 2.0) / $units}]
  for {set x [expr {[$box xMin] / double($units)}]} {$x <= [$box xMax] / double($units)} {set x [expr {$x + 10.0}]} {
    set i [expr {int(floor(($x - $origin_x / $units) / $spare_pitch))}]
    set j [expr {int(floor(($y - $origin_y / $units) / $spare_pitch))}]
    set nearest 1e9
    for {set di -2} {$di <= 2} {incr di} {
      for {set dj -2} {$dj <= 2} {incr dj} {
        set key [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach point [dict get $buckets $key] {
          set nearest [expr {min($nearest, hypot($x - [lindex $point 0], $y - [lindex $point 1]))}]
        }
      }
    }
    lappend distances $nearest
  }
}
set distances [lsort -real $distances]
set samples [llength $distances]
set beyond 0
foreach distance $distances {
  if {$distance > 100.0} {
    incr beyond
  }
}
set reach_max [lindex $distances end]
set reach_p99 [lindex $distances [expr {int(0.99 * ($samples - 1))}]]
set reach_p95 [lindex $distances [expr {int(0.95 * ($samples - 1))}]]
puts [format "spare cells: nearest group at most %.0f um from a row point, 99%% within %.0f um, %.1f%% beyond 100 um" \
  $reach_max $reach_p99 [expr {100.0 * $beyond / $samples}]]

# REPORT
# Groups by region: the band between the walls, the walls' channels by
# wall and third of the width
set south_top [$core yMin]
set north_bottom [$core yMax]
set middle [expr {([$core yMin] + [$core yMax]) / 2.0}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] + [$box yMax] < 2 * $middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set third [expr {([$core xMax] - [$core xMin]) / 3.0 / $units}]
set by_region {}
foreach place $group_places {
  lassign $place name x y place_cells place_area place_flops
  if {$y * $units > $north_bottom} {
    set wall "north wall"
  } elseif {$y * $units < $south_top} {
    set wall "south wall"
  } else {
    set wall "band"
  }
  set part [lindex {west middle east} [expr {min(2, int(($x - [$core xMin] / double($units)) / $third))}]]
  set region "$wall, $part"
  dict set region_of $name $region
  if {![dict exists $by_region $region]} {
    dict set by_region $region {groups 0 flops 0 cells 0 area 0.0}
  }
  dict with by_region $region {
    incr groups
    incr flops [expr {$place_flops ? $spare_flops : 0}]
    incr cells $place_cells
    set area [expr {$area + $place_area}]
  }
}
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY]}]
  }
}
set out [open $build/$spare_report w]
puts $out "Spare cells"
puts $out "==========="
puts $out ""
puts $out [format "%d groups, %d of them with %d flops, %d cells of %.0f um2 (%.2f points of utilization), on a grid of %.1f um offset by (%.1f, %.1f) um from the core's corner." \
  $group $flop_groups $spare_flops $spare_count $spare_area \
  [expr {100.0 * $spare_area * $units * $units / $free_area}] $spare_pitch $offset_x $offset_y]
puts $out [format "A group gets its flops where its square holds at least %d sinks of %s." $spare_flop_sinks $spare_clock]
puts $out [format "The rows hold %.3f mm2. The pitch is the square root of the rows' area over 96 groups, and squares with less than %.0f%% of their area in rows take no group." \
  [expr {$row_area / $units / $units / 1e6}] [expr {100 * $spare_min_rows}]]
puts $out [format "Every row point has a group within %.0f um, 99%% within %.0f um and 95%% within %.0f um, and %.1f%% lie beyond 100 um (points every 10 um along the rows)." \
  $reach_max $reach_p99 $reach_p95 [expr {100.0 * $beyond / $samples}]]
puts $out ""
puts $out "=====================  ======  =====  =====  ==========="
puts $out "Region                 Groups  Flops  Cells  Area (um2)"
puts $out "=====================  ======  =====  =====  ==========="
foreach region [lsort [dict keys $by_region]] {
  dict with by_region $region {
    puts $out [format "%-21s  %6d  %5d  %5d  %10.0f" $region $groups $flops $cells $area]
  }
}
puts $out "=====================  ======  =====  =====  ==========="
puts $out ""
puts $out "=========  ========  ========  =====  ====================="
puts $out "Group      x (um)    y (um)    Flops  Region"
puts $out "=========  ========  ========  =====  ====================="
foreach place $group_places {
  lassign $place name x y place_cells place_area place_flops
  puts $out [format "%-9s  %8.1f  %8.1f  %5d  %s" $name $x $y [expr {$place_flops ? $spare_flops : 0}] \
    [dict get $region_of $name]]
}
puts $out "=========  ========  ========  =====  ====================="
close $out
