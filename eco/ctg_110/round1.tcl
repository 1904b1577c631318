# SETUP AT SS, MISSION MODE
# The round's constraints leave the test ports free, which times scan_en
# into the row gates' test enables at the core period. No mode that
# sign-off judges has that path, so setup is repaired with both ports held
# as in func.
set_case_analysis 0 [get_ports {scan_en test_mode}]
set eco_setup_margin 0.1
set eco_buffers 1
flow_hook eco_setup
puts "after the setup repair, mission mode"
report_scene_slack
unset_case_analysis [get_ports {scan_en test_mode}]

# HOLD AT FF
set eco_hold_margin 0.03
flow_hook eco_hold
