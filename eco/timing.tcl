source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set timing_corners [list $corner $corner]
source flow/corners.tcl

read_db $::env(TIMING_DB)
set block [ord::get_db_block]
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# CLASSES OF ENDPOINTS
# A path takes the first class that it fits: a port at either end, an SRAM
# at either end (read captures, selects and addresses), the enable of a
# candidate FIFO row gate, the merge-split block at both ends (the decision
# loop), or none of these.
proc is_sram_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {$cell ne "" && [string match sky130_sram_* [get_property $cell ref_name]]}
}

proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_ports -quiet $start_name] ne "" || [get_ports -quiet $end_name] ne ""} {
    return port
  }
  if {[is_sram_pin $start] || [is_sram_pin $end]} {
    return sram
  }
  if {[string match u_cand_fifo.*u_row_gate.*/GATE $end_name]} {
    return fifo_row_gate
  }
  if {[string match $::cand_list_pattern $start_name] && [string match $::cand_list_pattern $end_name]} {
    return merge_split_loop
  }
  return other
}

# FULL PATH
# The timer's report of one path, with the place of each cell appended to
# the line of its pin, in um.
proc report_full_path {side start end} {
  set through [expr {$start eq "" ? {} : [list -through $start]}]
  with_output_to_variable text {
    report_checks -path_delay $side {*}$through -to $end -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3
  }
  set units [$::block getDbUnitsPerMicron]
  set lines {}
  foreach line [split $text "\n"] {
    if {[regexp {([^ ]+)/[^ /]+ \((sky130_[^)]+)\)$} $line match inst_name cell]} {
      set inst [$::block findInst $inst_name]
      if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        append line [format "  at %.2f %.2f" [expr {double($x) / $units}] [expr {double($y) / $units}]]
      }
    }
    lappend lines $line
  }
  join $lines "\n"
}

# Ends under TIMING_SLACK_MAX are counted, those that miss by default. The
# worst path of each class is looked for within TIMING_CLASS_MAX, and each
# end of TIMING_ENDS is reported in full as well.
set slack_max 0.0
if {[info exists ::env(TIMING_SLACK_MAX)]} {
  set slack_max $::env(TIMING_SLACK_MAX)
}
set class_max 1.0
if {[info exists ::env(TIMING_CLASS_MAX)]} {
  set class_max $::env(TIMING_CLASS_MAX)
}
set classes {fifo_row_gate merge_split_loop sram port other}
set out [open $::env(TIMING_REPORT) w]
set full {}
if {[info exists ::env(TIMING_PATHS)]} {
  set full [open $::env(TIMING_PATHS) w]
}
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [expr {max($slack_max, $class_max)}]]
  foreach class $classes {
    dict set count $class 0
    dict set total $class 0.0
    dict set least $class {}
    dict set least_path $class {}
  }
  set sum 0.0
  set counted 0
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    if {[dict get $least $class] eq "" || $slack < [dict get $least $class]} {
      dict set least $class $slack
      dict set least_path $class [list $start $end]
    }
    if {$slack >= $slack_max} {
      continue
    }
    incr counted
    dict incr count $class
    dict set total $class [expr {[dict get $total $class] + min($slack, 0.0)}]
    if {$slack < 0} {
      set sum [expr {$sum + $slack}]
    }
    puts $out [format "%s %s %-16s %8.3f %s %s" $check $corner $class $slack [get_full_name $start] [get_full_name $end]]
  }
  set worst {}
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "%s %-5s WNS %8.3f ns  TNS %10.3f ns  ends under %.3f ns %d" $corner $check $worst $sum \
    $slack_max $counted]
  foreach class $classes {
    if {[dict get $least $class] ne ""} {
      puts [format "  %-16s ends %6d  WNS %8.3f ns  TNS %10.3f ns" $class [dict get $count $class] \
        [dict get $least $class] [dict get $total $class]]
    }
  }

  # Worst path of each class
  if {$full ne ""} {
    foreach class $classes {
      if {[dict get $least $class] eq ""} {
        continue
      }
      lassign [dict get $least_path $class] start end
      puts $full [format "=== %s %s %s, slack %.3f ns" $corner $check $class [dict get $least $class]]
      puts $full [report_full_path $side $start $end]
    }
    if {[info exists ::env(TIMING_ENDS)]} {
      foreach end_name $::env(TIMING_ENDS) {
        set end [get_pins -quiet [string map {[ \\[ ] \\]} $end_name]]
        if {[llength $end] != 1} {
          error "timing: the aimed end $end_name names [llength $end] pins, not one"
        }
        puts $full [format "=== %s %s aimed end %s" $corner $check $end_name]
        puts $full [report_full_path $side {} $end]
      }
    }
  }
}
close $out
if {$full ne ""} {
  close $full
}
