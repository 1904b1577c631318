source flow/settings.tcl
source flow/libraries.tcl

# The router would rip up and move the wires of nets beside the changed ones,
# whatever their wire type. This session therefore starts from the patched
# DEF (the routed database crashes here), turns every other net into special
# wiring that the router keeps as it is, and routes the changed nets alone.
read_def $::env(HELD_DEF)
set block [ord::get_db_block]

set file [open $::env(HELD_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] "\n"] {
  dict set changed $name 1
}
close $file

# HELD NETS
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held_nets {}
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "held nets: [llength $held_nets] as special wiring, $boxes shapes"

set routed 0
foreach name [dict keys $changed] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in $::env(HELD_DEF)"
  }
  incr routed
}
puts "changed nets: $routed to route"

# ROUTE ON MET1 TO MET3
# met4, via4 and met5 stay as the base layers have them. Antennas are cured
# by metal bridges alone, because a diode would be a new cell.
set_routing_layers -signal met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 -output_drc $::env(HELD_DRC) -bridge_antennas -verbose 1
check_antennas -report_file $::env(HELD_ANTENNAS)

# CHANGED NETS OUT
# Only the changed nets' wiring is taken from here. The held nets leave
# their special wiring behind, because some of their patches cannot be
# written as special wires.
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
write_def $::env(HELD_OUT)
