# Chengdu-HDRF quadrant partition, 1.5 GHz grade: the specification's limits for the hardened partition,
# with core_clk at 1.50 GHz in func, the static drop budget split 0.8% here and 1.7% at the top, and every other
# limit as in the base grade.
kind = "block"
kit = "asap7"
cells = 136000                 # ceiling: twice the planned 68,000 cells of one quadrant

[limits]
ir_drop_pct = 0.8              # the partition's share of the 2.5% static drop budget at this grade; the top holds 1.7%,
                               # since the partitions' current crosses the top's grid, whose M8 and M9 are at full density

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram_256x128 = 2.5

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6667             # 1.50 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.25               # 800 MHz DDR
uncertainty_ns = [0.008, 0.030]

# Scan shift mode, 100 MHz on every domain
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Flood workload: two events per rx cycle on the port, absorbed with no drop
[[goal]]
figure = "bench_flood_drops"
max = 0

[[goal]]
figure = "bench_flood_rate"
min = 1.99

# Outline at RTL freeze: the synthesized area at 62% starting utilization gives 131.3 x 267.8 um
[[goal]]
figure = "die_area_um2"
max = 35200
