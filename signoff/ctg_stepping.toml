# The frozen base stands in build and the ECO rounds of a stepping in eco.
# The last round is judged, and -D round=N judges another.
[files]
synth = "$build/synth/ctg.v"
def = "$eco/round$round/6_final.def"
gds = "$eco/round$round/6_final.gds"

# FROZEN BASE
[frozen]
start = "$build/6_final.def"
keep = ["logic", "clock_tree", "ports", "pins", "pin_order", "outline"]
