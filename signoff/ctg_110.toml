include = ["signoff/ctg.limits.toml", "signoff/ctg_common.toml", "signoff/ctg_stepping.toml"]
name = "ctg_110"

[vars]
build = "build/ctg"
eco = "build/ctg_110"
round = "1"

# STEPPING
[[goal]]
figure = "period_ns"
max = 9.091

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ctg_func_110.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctg_shift.sdc"]

# POWER
# The workload runs clk at the stepping's period, on the frozen base's feed points.
[power]
workload = "+test=workload +seed=1 +period_ns=9.091"
