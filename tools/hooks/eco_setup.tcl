# SETUP REPAIR OF AN ECO ROUND
# Sizes and moves, and buffers unless the round bars them. Logic, pins and
# registers stay as they are. Without -skip_last_gasp the repair may change
# the clock tree for a near miss, and without -skip_placing_again it may
# place a crowded die again.
set_opt_config -keep_logic 1 -copy_registers off
set eco_buffering [expr {$eco_buffers ? {} : {-skip_buffering}}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_remap -skip_last_gasp -skip_placing_again {*}$eco_buffering
