# SETUP
# Buffers on long nets as well as sizes, for the ends that the first round
# left within the margin, which is twice the first round's to cover the
# spread between the flow's extraction and sign-off's.
set eco_setup_margin 0.1
set eco_buffers 1
flow_hook eco_setup

# HOLD AT FF
set eco_hold_margin 0.03
flow_hook eco_hold
