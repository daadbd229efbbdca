# Chengdu-HDRF top level, 1.5 GHz grade: the specification's limits, with core_clk at 1.50 GHz in func, the static
# drop budget split 1.7% here and 0.8% in each partition, and every other limit as in the base grade.
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7              # the top's share of the 2.5% static drop budget at this grade; each partition holds 0.8%,
                               # since the partitions' current crosses the top's grid, whose M8 and M9 are at full density

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_2048x39 = 3.0

# Functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.6667             # 1.50 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["func"]
period_ns = 1.25               # 800 MHz DDR, forwarded by the pixel die
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0                # 250 MHz
uncertainty_ns = [0.008, 0.100]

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

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.100]

# Sensor ports: center-aligned DDR, data valid 180 ps either side of each forwarded edge.
# Relative to the opposite edge, the next word is valid by 445 ps and the last one may change from 180 ps.
[[timing.port]]
name = ["rx_data*", "rx_tag*"]
modes = ["func"]
input_ns = [0.180, 0.445]
both_edges = true
against = "pin"

# ISP outputs, AXI4-Stream
[[timing.port]]
name = ["axis*_tready"]
modes = ["func"]
input_ns = [0.0, 0.330]

[[timing.port]]
name = ["axis*"]
modes = ["func"]
output_ns = [0.0, 0.300]

# AHB-Lite
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Any other synchronous port: 40% of its clock's period outside the block
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan shift: tester timing at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Flood workload: two events per rx cycle on every port, absorbed with no drop
[[goal]]
figure = "bench_flood_drops"
max = 0

[[goal]]
figure = "bench_flood_rate"
min = 1.99

# Outline at RTL freeze: four partitions, the top's logic and RAMs at 62% starting utilization, 696.8 x 317.5 um (2.2:1)
[[goal]]
figure = "die_area_um2"
max = 221300
