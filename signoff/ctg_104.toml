include = ["signoff/ctg.limits.toml", "signoff/ctg_common.toml", "signoff/ctg_stepping.toml"]
name = "ctg_104"

[vars]
build = "build/ctg"
eco = "build/ctg_104"
round = "1"

# STEPPING
[[goal]]
figure = "period_ns"
max = 9.615

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func_104.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]

# POWER
# The workload runs clk at the stepping's period, on the frozen base's feed points.
[power]
workload = "+test=workload +seed=1 +period_ns=9.615"
