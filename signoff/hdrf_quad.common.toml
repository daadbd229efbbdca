# Chengdu-HDRF quadrant partition, both grades: the implementation's part of the configuration

[files]
synth = "build/quad/synth.v"
def = "build/quad/final.def"
gds = "build/quad/final.gds"

# Port budgets of the partition. Every port but the sensor port is registered on
# both sides, so 40% of the period is left outside for the top's register and route.
[[timing.port]]
name = ["rx_data*", "rx_tag*"]
modes = ["func"]
input_ns = [0.180, 0.445]
both_edges = true
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Macros
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
reason = "sensor port reset pin, taken into rx_clk and core_clk by hdrf_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_capture"]
to = ["*u_reset_sync_core_rx*"]
reason = "the partition's registered core reset, taken into rx_clk by hdrf_reset_sync to stop the FIFO write side"

[[crossing]]
scheme = "synchroniser"
from = ["*write_ptr_gray*", "*read_ptr_gray*"]
gated_by = ["*u_write_reset_ctrl*", "*u_read_reset_ctrl*"]
reason = "capture FIFO pointers, Gray-coded, through hdrf_sync that each side clears after its reset wait"

[[crossing]]
scheme = "synchroniser"
from = ["*early_gray*", "*late_gray*"]
gated_by = ["*u_read_reset_ctrl*"]
reason = "FIFO drop counters 0 to 2, one Gray count a word position, read in core_clk through hdrf_sync"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.storage*"]
reason = "FIFO entries, loaded only once the write pointer that covers them has passed its synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"
mode = "func"

# Bench of the partition alone, at its own ports
[[extra_bench]]
top = "hdrf_quad_tb"
files = ["tb/models/fakeram7_256x32.sv", "tb/models/fakeram_256x128.sv", "model/hdrf_model.sv", "tb/hdrf_quad_tb.sv"]
plusargs = ["+test=stream", "+test=stall", "+test=reset"]
defines = []
inc = []
timescale = "1ns/1ps"
