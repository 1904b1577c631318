source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set out $::env(ECO_OUT)
file mkdir $out

# QUERIES
proc inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin {inst_name pin_name} {
  set iterm [[inst $inst_name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin_name"
  }
  return $iterm
}

proc net_of {inst_name pin_name} {
  set net [[pin $inst_name $pin_name] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin_name is on no net"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst point} {
  lassign [centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

proc midpoint {args} {
  set x 0
  set y 0
  foreach inst $args {
    lassign [centre $inst] cx cy
    incr x $cx
    incr y $cy
  }
  list [expr {$x / [llength $args]}] [expr {$y / [llength $args]}]
}

proc microns {value} {
  format %.1f [expr {double($value) / $::units}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Cells that pass a signal on, with 1 where they invert it
proc passes {master} {
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
    return 0
  }
  if {[regexp {^sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$} $master]} {
    return 1
  }
  return ""
}

# Wiring on met4 and above, which the change must leave as it is.
proc frozen_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {$layer in {met4 via4 met5}} {
        return 1
      }
    }
  }
  return 0
}

# Nets that carry the same signal as a net, through buffers and pairs of
# inverters on either side, the net itself first
proc copies {net} {
  set found [dict create [$net getName] 0]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item current inverted
    set neighbours {}
    set source [driver $current]
    if {$source ne "NULL"} {
      set flip [passes [[[$source getInst] getMaster] getName]]
      if {$flip ne ""} {
        lappend neighbours [[[$source getInst] findITerm A] getNet] $flip
      }
    }
    foreach load [loads $current] {
      set flip [passes [[[$load getInst] getMaster] getName]]
      if {$flip ne "" && [$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "A"} {
        foreach output [[$load getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend neighbours [$output getNet] $flip
          }
        }
      }
    }
    foreach {next flip} $neighbours {
      if {$next eq "NULL" || [dict exists $found [$next getName]]} {
        continue
      }
      set polarity [expr {$inverted ^ $flip}]
      dict set found [$next getName] $polarity
      lappend queue [list $next $polarity]
    }
  }
  set same {}
  dict for {name polarity} $found {
    if {$polarity == 0} {
      lappend same [$::block findNet $name]
    }
  }
  return $same
}

# The net itself where its wiring keeps below met4 and its driver stands
# within a hop, or else the copy of it nearest the point whose wiring keeps
# below met4: a net whose pins change is routed again from the start, on
# met1 to met3 only.
proc tap {net near} {
  set best NULL
  set best_distance 0
  foreach copy [copies $net] {
    set source [driver $copy]
    if {$source eq "NULL" || [frozen_wiring $copy]} {
      continue
    }
    set copy_distance [distance [$source getInst] $near]
    if {$copy eq $net && $copy_distance <= $::hop} {
      return $net
    }
    if {$best eq "NULL" || $copy_distance < $best_distance} {
      set best $copy
      set best_distance $copy_distance
    }
  }
  if {$best eq "NULL"} {
    error "eco: [$net getName] reaches met4, and so does every copy of it"
  }
  if {$best ne $net} {
    puts "eco: the patch takes [$net getName] from its copy [$best getName],\
      [microns $best_distance] um from the spare"
  }
  return $best
}

# SPARES
# The spares by function (and2, xor2, buf, sdfrtp and so on, whatever their
# drive). A free spare drives nothing and has every input on its group's
# tie nets.
set spares {}
foreach candidate [$block getInsts] {
  set name [$candidate getName]
  if {[regexp {^spare_\d+_} $name] && ![string match *_tie $name]} {
    set function [regsub {^sky130_fd_sc_hd__(.*)_\d+$} [[$candidate getMaster] getName] {\1}]
    dict lappend spares $function $candidate
  }
}
set used {}

proc free {spare} {
  if {[dict exists $::used [$spare getName]]} {
    return 0
  }
  foreach iterm [$spare getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      return 0
    }
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && $net ne "NULL" &&
        ![regexp {^spare_\d+_(low|high)$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc spare {type near use {master ""}} {
  set best NULL
  foreach candidate [dict get $::spares $type] {
    if {![free $candidate] || ($master ne "" && [[$candidate getMaster] getName] ne $master)} {
      continue
    }
    if {$best eq "NULL" || [distance $candidate $near] < [distance $best $near]} {
      set best $candidate
    }
  }
  if {$best eq "NULL"} {
    error "eco: no free spare $type"
  }
  dict set ::used [$best getName] $use
  puts "eco: [$best getName] ([[$best getMaster] getName]) takes $use,\
    [microns [distance $best $near]] um from its place"
  return $best
}

# The low net of the spare group nearest a point
proc tie_low {near} {
  set best NULL
  foreach tie [$::block getInsts] {
    if {![regexp {^spare_\d+_tie$} [$tie getName]]} {
      continue
    }
    if {$best eq "NULL" || [distance $tie $near] < [distance $best $near]} {
      set best $tie
    }
  }
  return [[$best findITerm LO] getNet]
}

# EDITS
# Every net that gains or loses a pin is listed for the route.
set changed [dict create]

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] $net
  }
}

proc connect {iterm net} {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $old
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# REPEATERS
# One spare of the smallest size drives about 30 fF within the 0.75 ns slew
# limit at ss, some 150 um of extracted wire, and a larger buffer as much
# more as its drive, up to seven times as far (a buf_8 hop of 1,130 um broke
# the limit). Among the ways with the fewest hops, the one whose longest wire
# is shortest wins. Every hop costs a buffer and a slow input edge at its
# load, so the edge event missed setup by 0.03 ns at ss with hops of 15 and
# 890 um and by 0.24 ns with hops of 15, 500 and 420 um. A signal that goes further passes through free spare
# buffers, or AND2s and OR2s with both inputs on it, along the path with the
# fewest hops and then the least length. Where the groups stand further
# apart than a hop, around a macro, the hop grows by a tenth at a time.
set hop [expr {150 * $units}]

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc reach {inst scale} {
  set drive 1
  regexp {_(\d+)$} [[$inst getMaster] getName] -> drive
  expr {$scale * $::hop * min($drive, 7)}
}

proc source_point {net} {
  set source [driver $net]
  if {$source ne "NULL"} {
    return [centre [$source getInst]]
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The repeaters from one point to another, as a list of spares
proc repeater_path {from first_reach to scale} {
  set nodes {}
  foreach type {buf and2 or2} {
    if {[dict exists $::spares $type]} {
      foreach candidate [dict get $::spares $type] {
        if {[free $candidate]} {
          lappend nodes $candidate
        }
      }
    }
  }
  # Breadth first by hops, keeping the way with the shortest longest wire,
  # then the shortest length, to each spare
  set reached [dict create]
  set frontier {}
  foreach node $nodes {
    set length [manhattan $from [centre $node]]
    if {$length <= $first_reach} {
      dict set reached $node [list $length {} $length]
      lappend frontier $node
    }
  }
  while {[llength $frontier] > 0} {
    set best ""
    foreach node $frontier {
      lassign [dict get $reached $node] length previous longest
      set rest [manhattan [centre $node] $to]
      set total [expr {$length + $rest}]
      set longest [expr {max($longest, $rest)}]
      if {$rest <= [reach $node $scale] && ($best eq "" || $longest < [lindex $best 2] ||
          ($longest == [lindex $best 2] && $total < [lindex $best 1]))} {
        set best [list $node $total $longest]
      }
    }
    if {$best ne ""} {
      set path {}
      set node [lindex $best 0]
      while {$node ne ""} {
        set path [linsert $path 0 $node]
        set node [lindex [dict get $reached $node] 1]
      }
      return $path
    }
    set next [dict create]
    foreach previous $frontier {
      set limit [reach $previous $scale]
      set point [centre $previous]
      foreach node $nodes {
        if {[dict exists $reached $node]} {
          continue
        }
        set step [distance $node $point]
        if {$step > $limit} {
          continue
        }
        lassign [dict get $reached $previous] length - longest
        set length [expr {$length + $step}]
        set longest [expr {max($longest, $step)}]
        if {![dict exists $next $node] || $longest < [lindex [dict get $next $node] 2] ||
            ($longest == [lindex [dict get $next $node] 2] && $length < [lindex [dict get $next $node] 0])} {
          dict set next $node [list $length $previous $longest]
        }
      }
    }
    set frontier [dict keys $next]
    foreach node $frontier {
      dict set reached $node [dict get $next $node]
    }
  }
  return ""
}

proc carry {net from to what} {
  set source [driver $net]
  set scale 1.0
  set first_reach [expr {$source eq "NULL" ? $::hop : [reach [$source getInst] $scale]}]
  if {[manhattan $from $to] <= $first_reach} {
    return $net
  }
  while {[set path [repeater_path $from $first_reach $to $scale]] eq ""} {
    set scale [expr {$scale + 0.1}]
    set first_reach [expr {$source eq "NULL" ? $::hop * $scale : [reach [$source getInst] $scale]}]
    if {$scale > 1.55} {
      error "eco: no chain of free spares carries $what"
    }
  }
  set count 0
  foreach repeater $path {
    incr count
    dict set ::used [$repeater getName] "repeater $count of $what"
    puts "eco: [$repeater getName] ([[$repeater getMaster] getName]) repeats $what,\
      [microns [distance $repeater $from]] um on"
    set next [new_net eco_${what}_$count]
    foreach input [$repeater getITerms] {
      if {[$input isInputSignal]} {
        connect $input $net
      }
    }
    connect [$repeater findITerm X] $next
    set net $next
    set from [centre $repeater]
  }
  return $net
}

# Input pins near one another take a net, through repeaters where its
# driver is far.
proc feed {iterms net what} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [centre [$iterm getInst]] cx cy
    incr x $cx
    incr y $cy
  }
  set to [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
  set carried [carry $net [source_point $net] $to $what]
  foreach iterm $iterms {
    connect $iterm $carried
  }
}

# The chain of single-load buffers and inverters from a port back to the
# gate that drives it, as its nets from the port's side
proc port_chain {port} {
  set nets {}
  set net [[$::block findBTerm $port] getNet]
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || [passes [[[$source getInst] getMaster] getName]] eq ""} {
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      break
    }
    lappend nets $net
  }
  return $nets
}

# Insert an XOR2 on the chain of an hrdata bit, on the net nearest the port
# whose wiring keeps below met4, beside the cell that the net drives, with a
# buf_8 after it, since the nearest XOR2 can stand over 100 um away. The
# flip works on either polarity. Where every net of the chain reaches met4,
# the XOR2 goes behind the port buffer, and a spare buffer drives the port.
proc flip_port {port flip name} {
  foreach net [port_chain $port] {
    if {![frozen_wiring $net]} {
      set sink [lindex [loads $net] 0]
      set xor [spare xor2 [centre [$sink getInst]] "$port, flipped while ID is read"]
      set buffer [spare buf [centre $xor] "$port, after the XOR2" sky130_fd_sc_hd__buf_8]
      set flipped [new_net eco_$name]
      set buffered [new_net eco_${name}_buffered]
      feed [list [$xor findITerm A]] $net $name
      feed [list [$xor findITerm B]] $flip sel_id_$name
      connect [$xor findITerm X] $flipped
      connect [$buffer findITerm A] $flipped
      connect [$buffer findITerm X] $buffered
      connect $sink $buffered
      return
    }
  }
  set port_net [[$::block findBTerm $port] getNet]
  if {[frozen_wiring $port_net]} {
    error "eco: every net from the gate to $port reaches met4"
  }
  set source [driver $port_net]
  set near_port [centre [$source getInst]]
  set xor [spare xor2 $near_port "$port, flipped while ID is read, behind the port buffer"]
  # The port's own buffer is a buf_4, so the spare that takes its place is the
  # large one, beside the XOR2, which drives little.
  set port_buffer [spare buf [centre $xor] "$port, port buffer after the XOR2" sky130_fd_sc_hd__buf_8]
  set unflipped [new_net eco_${name}_before]
  set flipped [new_net eco_$name]
  connect $source $unflipped
  connect [$xor findITerm A] $unflipped
  feed [list [$xor findITerm B]] $flip sel_id_$name
  connect [$xor findITerm X] $flipped
  connect [$port_buffer findITerm A] $flipped
  connect [$port_buffer findITerm X] $port_net
}

# ID 0x43544701 TO 0x43544702
# _2501_ decodes data_index == 0 for the read mux. While ID is read,
# hrdata[0] drops its one and hrdata[1], which reads zero then, takes one.
set decode [inst _2501_]
set read_active [inst {u_ahb_regs.read_active$_DFF_PN0_}]
set id_near [midpoint $decode $read_active]
set id_and [spare and2 $id_near "sel_id = read_active & (data_index == 0)"]
set sel_id [new_net eco_sel_id]
feed [list [$id_and findITerm A]] [tap [net_of _2501_ X] $id_near] index_zero
feed [list [$id_and findITerm B]] [tap [net_of {u_ahb_regs.read_active$_DFF_PN0_} Q] $id_near] read_active
connect [$id_and findITerm X] $sel_id
flip_port {hrdata[0]} $sel_id hrdata0
flip_port {hrdata[1]} $sel_id hrdata1

# EDGE COUNTS TAKEN EDGE RECORDS
# The edge flag (bit 63) of the record in the output register is registered
# every clock by a spare flop beside event_template's register, and an AND2
# there joins the two, so that the template event drives only a short wire
# and the AND2 a large buffer toward the counters. Beside the counters, the
# AND2 came after the long wire and missed setup by 0.09 ns at ss. The
# template event's D signal is driven by an a21oi_1 at the core's east edge,
# about 130 um from the nearest spare, and a tap there broke the slew limit,
# so the change keeps off that path. A spare buffer beside the flag's
# register drives the flag across the band, so that the output port's load
# stays as it was.

# The counter's inputs from event_edge[0] take the new event, and those
# from event_edge[1] are tied low. u_nms's event_edge registers stay, with
# their cone, as dead logic.
proc counter_inputs {register} {
  set inputs {}
  set queue [list [[inst $register] findITerm Q]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue output]
    foreach load [loads [$output getNet]] {
      set load_inst [$load getInst]
      if {[string match {u_ahb_regs.u_counters.*} [$load_inst getName]] && [[$load getMTerm] getName] ni {SCD SCE}} {
        lappend inputs $load
      } elseif {[passes [[$load_inst getMaster] getName]] eq "0"} {
        foreach next [$load_inst getITerms] {
          if {[$next isOutputSignal]} {
            lappend queue $next
          }
        }
      }
    }
  }
  if {[llength $inputs] == 0} {
    error "eco: $register reaches no counter input"
  }
  return $inputs
}

# A counter input whose net reaches met4 is changed further back, at the
# input of the buffer or inverter that drives it, where that net feeds no
# other pin than the inputs being changed.
proc change_point {input inputs} {
  set inverted 0
  while {[frozen_wiring [$input getNet]]} {
    set net [$input getNet]
    set source [driver $net]
    set flip [expr {$source eq "NULL" ? "" : [passes [[[$source getInst] getMaster] getName]]}]
    set others [lmap load [loads $net] {expr {$load in $inputs ? [continue] : $load}}]
    if {$flip eq "" || [llength $others] > 0 || [llength [$net getBTerms]] > 0} {
      error "eco: [pin_name $input] is on [$net getName], which reaches met4"
    }
    set input [[$source getInst] findITerm A]
    set inverted [expr {$inverted ^ $flip}]
  }
  list $input $inverted
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set event_inputs {}
set inputs [counter_inputs {u_nms.event_edge[0]$_DFF_PP0_}]
foreach input $inputs {
  lassign [change_point $input $inputs] point inverted
  if {$inverted} {
    error "eco: [pin_name $input] takes event_edge\[0\] through an odd number of inverters"
  }
  puts "eco: [pin_name $input] takes the new event_edge at [pin_name $point]"
  if {$point ni $event_inputs} {
    lappend event_inputs $point
  }
}

set flag_register [inst {u_tmpl_tx.tmpl_tdata[63]$_DFFE_PP0P_}]
set template [inst {u_tmpl_tx.event_template$_DFF_PP0_}]
set edge_flop [spare sdfrtp [centre $template] "taken_edge register"]
set file [open $out/register_names.txt w]
puts $file "[$edge_flop getName] u_tmpl_tx.taken_edge\$_DFF_PP0_"
close $file
set edge_and [spare and2 [centre $edge_flop] "edge event = event_template & taken_edge"]

set flag_buffer [spare buf [centre $flag_register] "edge flag = tmpl_tdata\[63\]"]
set edge_flag [new_net eco_edge_flag]
feed [list [$flag_buffer findITerm A]] [tap [net_of {u_tmpl_tx.tmpl_tdata[63]$_DFFE_PP0P_} Q] [centre $flag_register]] \
  tmpl_tdata63
connect [$flag_buffer findITerm X] $edge_flag
feed [list [$edge_flop findITerm D]] $edge_flag edge_flag
feed [list [$edge_flop findITerm RESET_B]] [tap [net_of {u_tmpl_tx.event_template$_DFF_PP0_} RESET_B] \
  [centre $edge_flop]] reset
set taken_edge [new_net eco_taken_edge]
connect [$edge_flop findITerm Q] $taken_edge

set event_edge [new_net eco_event_edge]
feed [list [$edge_and findITerm A]] [tap [net_of {u_tmpl_tx.event_template$_DFF_PP0_} Q] [centre $edge_and]] \
  event_template
feed [list [$edge_and findITerm B]] $taken_edge taken_edge
connect [$edge_and findITerm X] $event_edge
feed $event_inputs $event_edge event_edge
set inputs [counter_inputs {u_nms.event_edge[1]$_DFF_PP0_}]
set tied {}
foreach input $inputs {
  lassign [change_point $input $inputs] point inverted
  if {$point in $tied} {
    continue
  }
  lappend tied $point
  set tie [tie_low [centre [$point getInst]]]
  if {$inverted} {
    set tie [$block findNet [regsub {_low$} [$tie getName] _high]]
  }
  puts "eco: [pin_name $input] tied low at [pin_name $point] by [$tie getName]"
  connect $point $tie
}

# SCAN
# The flop goes into the chain of the nearest clk flop, ahead of it, with
# the scan enable of event_template (or its nearest copy, as for the reset).
# A chain-15 (hclk) neighbour would race the bit through in shift, since
# hclk arrives about 2.7 ns before clk at ss.
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set source_inst [$source getInst]
    set master [[$source_inst getMaster] getName]
    if {[regexp {dlclkp} $master]} {
      set net [[$source_inst findITerm CLK] getNet]
    } elseif {[passes $master] ne ""} {
      set net [[$source_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set edge_clock [clock_root [[$edge_flop findITerm CLK] getNet]]
if {$edge_clock ne "clk"} {
  error "eco: [$edge_flop getName] is clocked from $edge_clock, not clk"
}
set neighbour NULL
foreach candidate [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdf* [[$candidate getMaster] getName]] ||
      [string match spare_* [$candidate getName]]} {
    continue
  }
  if {$neighbour ne "NULL" && [distance $candidate [centre $edge_flop]] >= [distance $neighbour [centre $edge_flop]]} {
    continue
  }
  set scan_input [[$candidate findITerm SCD] getNet]
  if {$scan_input eq "NULL" || [frozen_wiring $scan_input] ||
      [clock_root [[$candidate findITerm CLK] getNet]] ne $edge_clock} {
    continue
  }
  set neighbour $candidate
}
puts "eco: [$edge_flop getName] goes into the scan chain ahead of [$neighbour getName],\
  [microns [distance $neighbour [centre $edge_flop]]] um away"
set scan_input [[$neighbour findITerm SCD] getNet]
connect [$edge_flop findITerm SCD] $scan_input
connect [$neighbour findITerm SCD] $taken_edge
feed [list [$edge_flop findITerm SCE]] [tap [net_of {u_tmpl_tx.event_template$_DFF_PP0_} SCE] [centre $edge_flop]] \
  scan_enable
set file [open $out/scan_insertions.txt w]
puts $file "[$edge_flop getName] [string map {\\ {}} [$neighbour getName]]"
close $file

# CHECKS
# Every changed net is routed again from the start, so none may reach met4.
foreach name [dict keys $changed] {
  if {[frozen_wiring [dict get $changed $name]]} {
    error "eco: changed net $name reaches met4"
  }
}
set floating 0
foreach name [dict keys $used] {
  foreach iterm [[inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      puts "eco: $name/[[$iterm getMTerm] getName] floats"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "eco: $floating inputs of the spares used float"
}
puts "eco: [dict size $used] spares used, [dict size $changed] nets changed"

# PATCHED LAYOUT
# The changed nets lose their wiring and are routed in a session of their own.
set file [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set wire [[dict get $changed $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $file $name
}
close $file
write_def $out/patched.def
