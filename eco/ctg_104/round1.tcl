# HOLD AT FF
# Setup meets at ss in both modes with 0.34 ns on sign-off's extraction of
# the frozen base, so the round sizes nothing for setup. It pads only the
# ends whose hold at ff lies under the margin, six on the frozen base.
set eco_hold_margin 0.03
flow_hook eco_hold
