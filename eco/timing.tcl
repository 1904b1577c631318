source flow/settings.tcl
set corner $::env(TIMING_CORNER)
set timing_corners [list $corner $corner]
source flow/corners.tcl

read_db $::env(TIMING_DB)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]

# CLASSES OF ENDPOINTS
# A path takes the first class that it fits: a port at either end, an SRAM
# as its start, the candidate FIFO at either end, the merge-split block at
# both ends, or none of these.
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_ports -quiet $start_name] ne "" || [get_ports -quiet $end_name] ne ""} {
    return port
  }
  set start_cell [get_cells -quiet -of_objects $start]
  if {$start_cell ne "" && [string match sky130_sram_* [get_property $start_cell ref_name]]} {
    return sram_read
  }
  if {[string match u_cand_fifo.* $start_name] || [string match u_cand_fifo.* $end_name]} {
    return fifo_read
  }
  if {[string match $::cand_list_pattern $start_name] && [string match $::cand_list_pattern $end_name]} {
    return merge_split_loop
  }
  return other
}

# Ends under TIMING_SLACK_MAX are counted, those that miss by default.
set slack_max 0.0
if {[info exists ::env(TIMING_SLACK_MAX)]} {
  set slack_max $::env(TIMING_SLACK_MAX)
}
set classes {merge_split_loop fifo_read sram_read port other}
set out [open $::env(TIMING_REPORT) w]
foreach {side check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $slack_max]
  foreach class $classes {
    dict set count $class 0
    dict set total $class 0.0
    dict set least $class {}
  }
  set sum 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [path_class $start $end]
    dict incr count $class
    dict set total $class [expr {[dict get $total $class] + min($slack, 0.0)}]
    if {[dict get $least $class] eq "" || $slack < [dict get $least $class]} {
      dict set least $class $slack
    }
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
    $slack_max [llength $paths]]
  foreach class $classes {
    if {[dict get $count $class] > 0} {
      puts [format "  %-16s ends %6d  WNS %8.3f ns  TNS %10.3f ns" $class [dict get $count $class] \
        [dict get $least $class] [dict get $total $class]]
    }
  }
}
close $out
