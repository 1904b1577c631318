include = ["signoff/ctg.limits.toml", "signoff/ctg_common.toml"]

# A trial layout in another build folder: -D build=FOLDER
[vars]
build = "build/ctg"

[files]
synth = "build/ctg/synth/ctg.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]
