source flow/settings.tcl
set timing_corners [list $::env(CLOCK_CORNER) $::env(CLOCK_CORNER)]
source flow/corners.tcl

read_db $::env(FLOW_DB)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set insertion_limit $::env(CLOCK_INSERTION_NS)
set skew_limit $::env(CLOCK_SKEW_NS)
set spread_limit $::env(CLOCK_PORT_SPREAD_NS)
# A level that must drop in where another stands gives that one's mean
# arrival by clock and corner. The refusal test moves it by a shift.
set mean_shift [expr {[info exists ::env(CLOCK_MEAN_SHIFT_NS)] ? $::env(CLOCK_MEAN_SHIFT_NS) : 0.0}]
set block [ord::get_db_block]

# PORT REGISTERS
# A register counts when a data input port reaches its D or SCD pin, or its
# Q reaches an output port, through buffers and inverters and at most two
# other cells.
set data_pins {D SCD DE}
set logic_depth 2
proc is_buffer {master} {
  regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [$master getName]
}

# The database escapes brackets in names that the timer gives plain.
proc plain_name {inst} {
  regsub -all {\\([][])} [$inst getName] {\1}
}

proc registers_after {net depth seen_name} {
  upvar $seen_name seen
  global registers data_pins
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {[dict exists $registers $name]} {
      if {[[$iterm getMTerm] getName] in $data_pins} {
        lappend found $name
      }
      continue
    }
    if {[[$inst getMaster] isBlock] || [dict exists $seen $name]} continue
    dict set seen $name 1
    set cost [expr {[is_buffer [$inst getMaster]] ? 0 : 1}]
    if {$depth < $cost} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_after [$output getNet] [expr {$depth - $cost}] seen]
      }
    }
  }
  return $found
}

proc registers_before {net depth seen_name} {
  upvar $seen_name seen
  global registers
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [plain_name $inst]
    if {[dict exists $registers $name]} {
      lappend found $name
      continue
    }
    if {[[$inst getMaster] isBlock] || [dict exists $seen $name]} continue
    dict set seen $name 1
    set cost [expr {[is_buffer [$inst getMaster]] ? 0 : 1}]
    if {$depth < $cost} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[registers_before [$input getNet] [expr {$depth - $cost}] seen]
      }
    }
  }
  return $found
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# Clocks, resets and the scan controls are no data ports.
set control_ports {clk hclk rst_n hresetn scan_en test_mode}
set port_registers {}
foreach port [$block getBTerms] {
  set name [$port getName]
  set net [$port getNet]
  if {$name in $control_ports || $net eq "NULL" || [$port getSigType] in {POWER GROUND}} continue
  set seen {}
  if {[$port getIoType] eq "INPUT"} {
    set found [registers_after $net $logic_depth seen]
  } else {
    set found [registers_before $net $logic_depth seen]
  }
  foreach register $found {
    dict lappend port_registers $register $name
  }
}

# FIGURES BY CLOCK
# The clock gates pass the edge on to their registers and are no sinks.
set misses {}
set figures {}
foreach clock {clk hclk} {
  set arrivals {}
  set flops {}
  set unreached 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} continue
    set arrival [rising_arrival $clock $pin]
    if {$arrival eq ""} {
      incr unreached
      continue
    }
    dict set arrivals [get_full_name $pin] $arrival
    if {![[$inst getMaster] isBlock]} {
      dict set flops $name $arrival
    }
  }
  set ranked [lsort -real -stride 2 -index 1 $arrivals]
  lassign [lrange $ranked 0 1] first_pin first
  lassign [lrange $ranked end-1 end] last_pin last
  set skew [expr {$last - $first}]
  set mean [expr {[tcl::mathop::+ {*}[dict values $flops]] / [dict size $flops]}]

  set spread 0.0
  set spread_register ""
  set count 0
  dict for {register ports} $port_registers {
    if {![dict exists $flops $register]} continue
    incr count
    set offset [expr {[dict get $flops $register] - $mean}]
    if {abs($offset) >= abs($spread)} {
      set spread $offset
      set spread_register "$register ([lindex $ports 0])"
    }
  }

  dict set figures $clock [dict create insertion $last skew $skew]
  puts "clock $clock at $::env(CLOCK_CORNER): [dict size $arrivals] sinks, [dict size $flops] flops, $unreached unreached"
  puts [format "  insertion  %6.3f ns  limit %5.3f  %s" $last $insertion_limit $last_pin]
  puts [format "  earliest   %6.3f ns               %s" $first $first_pin]
  puts [format "  skew       %6.3f ns  limit %5.3f" $skew $skew_limit]
  set mean_missed 0
  if {[info exists clock_mean_reference] && [dict exists $clock_mean_reference $clock $::env(CLOCK_CORNER)]} {
    set reference [expr {[dict get $clock_mean_reference $clock $::env(CLOCK_CORNER)] + $mean_shift}]
    puts [format "  mean       %6.3f ns  reference %5.3f +/- %5.3f, off by %+6.3f" $mean $reference \
      $clock_mean_tolerance [expr {$mean - $reference}]]
    set mean_missed [expr {abs($mean - $reference) > $clock_mean_tolerance}]
  } else {
    puts [format "  mean       %6.3f ns" $mean]
  }
  puts [format "  port regs  %6d" $count]
  puts [format "  port spread %+6.3f ns limit %5.3f  %s" $spread $spread_limit $spread_register]
  if {$unreached > 0} {
    lappend misses "$clock unreached sinks"
  }
  if {$last > $insertion_limit} {
    lappend misses "$clock insertion"
  }
  if {$skew > $skew_limit} {
    lappend misses "$clock skew"
  }
  if {abs($spread) > $spread_limit} {
    lappend misses "$clock port spread"
  }
  if {$mean_missed} {
    lappend misses "$clock mean"
  }
}

# TRUNK
# Where a placed trunk carries clk to the root, its delay and the delay
# below the root are given against the derivative's budgets at ss. The
# budgets share out the limits and are reported, not judged.
if {[info exists trunk_clock]} {
  set trunk {}
  foreach inst [$block getInsts] {
    if {[string match ${trunk_clock}_trunk_* [$inst getName]]} {
      lappend trunk [$inst getName]
    }
  }
  set root ""
  if {[llength $trunk]} {
    set root_pin [get_pins -of_objects [get_cells [lindex [lsort -dictionary $trunk] end]] -filter "direction == output"]
    set root [rising_arrival $trunk_clock $root_pin]
  }
  if {$root eq ""} {
    puts "clock report: no arrival at the trunk's root"
    lappend misses "$trunk_clock trunk unread"
  } else {
    dict with figures $trunk_clock {
      puts [format "clock %s trunk at %s: %d cells" $trunk_clock $::env(CLOCK_CORNER) [llength $trunk]]
      puts [format "  trunk      %6.3f ns  budget at ss %5.3f" $root $trunk_budget]
      puts [format "  below root %6.3f ns  budget at ss %5.3f" [expr {$insertion - $root}] $below_root_budget]
      puts [format "  insertion  %6.3f ns  budget at ss %5.3f" $insertion $insertion_budget]
      puts [format "  skew       %6.3f ns  budget at ss %5.3f" $skew $skew_budget]
    }
  }
}

if {[llength $misses]} {
  puts "clock report at $::env(CLOCK_CORNER): MISSED [join $misses {, }]"
  exit 1
}
puts "clock report at $::env(CLOCK_CORNER): met"
