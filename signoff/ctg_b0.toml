include = ["signoff/ctg.limits.toml", "signoff/ctg_common.toml"]

# The base's synthesized netlist, laid out again with spare cells in the
# base's outline, pins and grid
[vars]
build = "build/ctg_b0"

[files]
synth = "build/ctg/synth/ctg.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# DROP-IN
# Ports, pins and outline are those of the base's finished layout, so that
# the base layers of revision B stand where revision A0 stands in the chip.
[frozen]
start = "build/ctg/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B's base layers replace A0's in the chip, so ports, pins and outline must not move"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]
