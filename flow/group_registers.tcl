# GROUPED GATE REGISTERS
# The clock net behind each gate that the pattern names weighs more in
# global placement, so that the gate's registers stand together rather than
# along the row's bit columns.
set block [ord::get_db_block]
set weighted 0
foreach gate [$block getInsts] {
  if {![string match $group_gate_pattern [$gate getName]]} {
    continue
  }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setWeight $group_net_weight
      incr weighted
    }
  }
}
puts "grouped registers: $weighted gate clock nets at weight $group_net_weight"
