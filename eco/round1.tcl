# SETUP
# Sizes and moves only. The misses lie on short paths through deep logic, the
# decision loop and the lane sums, where larger drivers gain the most.
set eco_setup_margin 0.05
set eco_buffers 0
flow_hook eco_setup

# HOLD AT FF
set eco_hold_margin 0.03
flow_hook eco_hold
