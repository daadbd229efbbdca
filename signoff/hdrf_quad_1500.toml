# Chengdu-HDRF quadrant partition, 1.5 GHz grade (core_clk 1.50 GHz)
include = ["signoff/hdrf_quad_1500.limits.toml", "signoff/hdrf_quad.common.toml"]
design = "designs/hdrf_quad_1500.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/hdrf_quad_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrf_quad.shift.sdc"]
