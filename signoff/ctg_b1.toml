include = ["signoff/ctg.limits.toml", "signoff/ctg_block.toml", "signoff/ctg_feed.toml"]

# The patched copy of the RTL, model and testbench, which make builds from
# the patches in eco/ctg_b1, stands in place of the base's design file.
design = "eco/ctg_b1/design.json"

[vars]
build = "build/ctg_b1"

# The netlist synthesized from the patched copy, and the metal-only change
# on the routed base layers
[files]
synth = "build/ctg_b1/synth/ctg.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# BASE LAYERS
# Cells, places, fill and grid are those of the base layers, and met4, via4
# and met5 are held, so that only the lower metal masks change.
[frozen]
start = "build/ctg_b0/6_final.def"
keep = ["ports", "pins", "outline", "base_layers"]
layers = ["met4", "via4", "met5"]
reason = "a metal-only change on the base layers of revision B, routed on met1 to met3"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]
