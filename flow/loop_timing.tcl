source flow/settings.tcl
source flow/libraries.tcl

read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met4
estimate_parasitics -placement

# DECISION LOOP
# The loop runs from the decide stage's registers through the winner select to
# the slot records; its derated arrival is held to 8.3 ns.
set slots [get_cells -filter "is_sequential == true" {u_merge_split.g_slot*}]
set decide [get_cells -filter "is_sequential == true" {u_merge_split.fresh*}]
puts "clk period [get_property [get_clocks clk] period] ns, [llength $decide] decide registers, [llength $slots] slot registers"
report_checks -path_delay max -from $decide -to $slots -format full
report_checks -path_delay max -to $slots -format full
