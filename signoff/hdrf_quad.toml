# Chengdu-HDRF quadrant partition, base grade (core_clk 1.41 GHz)
include = ["signoff/hdrf_quad.limits.toml", "signoff/hdrf_quad.common.toml"]
design = "designs/hdrf_quad.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/hdrf_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrf_quad.shift.sdc"]
