# SCAN FLOPS
# Each flop takes its scan twin, with SCE on the scan enable. SCD holds the
# flop's own output until the chains are stitched after global placement,
# so that no tie net of thousands of pins pulls the placement together.
set block [ord::get_db_block]
set scan_enable_net [$block findNet $scan_enable]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> prefix function]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${prefix}s$function]
  if {$twin eq "NULL"} {
    lappend kept $master
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable_net
  set hold $scan_enable_net
  foreach pin {Q Q_N} {
    set output [$inst findITerm $pin]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set hold [$output getNet]
      break
    }
  }
  [$inst findITerm SCD] connect $hold
  incr swapped
}
puts "scan swap: $swapped flops now scan flops"
if {[llength $kept]} {
  puts "scan swap: no scan twin for [lsort -unique $kept]"
}
