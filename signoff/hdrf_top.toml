# Chengdu-HDRF top level, base grade (core_clk 1.41 GHz)
include = ["signoff/hdrf_top.limits.toml", "signoff/hdrf_top.common.toml"]
design = "design.json"
patience = 3

# Partition abstract (-D quad_views=DIR for another set of views)
[vars]
quad_views = "build/quad/abstract"

[[mode]]
name = "func"
sdc = ["constraints/hdrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrf_top.shift.sdc"]

# The levels item reads this grade's run of the partition.
[[macro]]
name = "hdrf_quad"
lef = "$quad_views/hdrf_quad.lef"
gds = "build/quad/final.gds"
lib = { SS = "$quad_views/hdrf_quad_SS.lib", TT = "$quad_views/hdrf_quad_TT.lib", FF = "$quad_views/hdrf_quad_FF.lib" }
report = "build/signoff/hdrf_quad/report.json"
