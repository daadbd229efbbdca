# Chengdu-HDRF top level, 1.5 GHz grade (core_clk 1.50 GHz)
include = ["signoff/hdrf_top_1500.limits.toml", "signoff/hdrf_top.common.toml"]
design = "designs/hdrf_top_1500.json"
patience = 3

# Partition abstract (-D quad_views=DIR for another set of views)
[vars]
quad_views = "build/quad/abstract"

[[mode]]
name = "func"
sdc = ["constraints/hdrf_top_1500.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrf_top.shift.sdc"]

# The levels item reads this grade's run of the partition.
[[macro]]
name = "hdrf_quad"
lef = "$quad_views/hdrf_quad.lef"
gds = "build/quad/final.gds"
lib = { SS = "$quad_views/hdrf_quad_SS.lib", TT = "$quad_views/hdrf_quad_TT.lib", FF = "$quad_views/hdrf_quad_FF.lib" }
report = "build/signoff/hdrf_quad_1500/report.json"
