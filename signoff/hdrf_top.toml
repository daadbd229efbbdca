# Chengdu-HDRF top level
include = "signoff/hdrf_top.limits.toml"
design = "design.json"
patience = 3

# Partition abstract (-D quad_views=DIR for another set of views)
[vars]
quad_views = "build/quad/abstract"

[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hdrf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hdrf_top.shift.sdc"]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# AHB-Lite inputs that a slave with one wait state a transfer does not need
[[allow]]
what = "unread_input"
names = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]"]
reason = "the register block serves each beat of a burst as a single transfer and gives every access the same protection, as the interface states"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "htrans[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), and a SEQ beat is served as a NONSEQ one"

# Macros
[[macro]]
name = "hdrf_quad"
lef = "$quad_views/hdrf_quad.lef"
gds = "build/quad/final.gds"
lib = { SS = "$quad_views/hdrf_quad_SS.lib", TT = "$quad_views/hdrf_quad_TT.lib", FF = "$quad_views/hdrf_quad_FF.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "core reset pin, taken into core_clk and hclk by hdrf_reset_sync"

[[crossing]]
scheme = "other"
from = ["rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3"]
reason = "sensor port reset pins, wired straight to their partitions, whose own run checks the synchronizers behind each pin"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_quad*.scan_in"]
reason = "scan inputs wired straight to the partitions' chain heads, which take them only while scan_en is 1; func leaves their setup unchecked and shift times them"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["*u_hreset_core*"]
reason = "AHB reset, taken into core_clk by hdrf_reset_sync to stop the core side of the register link"

[[crossing]]
scheme = "synchroniser"
from = ["*request_toggle*", "*ack_toggle*"]
gated_by = ["*hclk_stop_history*", "*core_stop_history*"]
reason = "register link request and acknowledge toggles, through hdrf_sync that each side clears after its reset wait"

[[crossing]]
scheme = "qualified"
from = ["*request_held*", "*result_held*"]
reason = "register link request and result, held until the toggle that announces them has passed its synchronizer"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

[power]
workload = "test=workload"

# One VDD and one VSS bump every 50 um each way, VSS offset by about 25 um in x
# and y, each fed into the M9 strap of its net under it. The points follow the
# current outline (696.8 x 317.5 um, straps every 12.5 um from x = 10.12 for VDD
# and 7.16 for VSS), and none stands over the TSV keep-out.
[power.sources]
VDD = [
  ["M9", 35.12, 25], ["M9", 85.12, 25], ["M9", 135.12, 25], ["M9", 185.12, 25], ["M9", 235.12, 25], ["M9", 435.12, 25], ["M9", 485.12, 25], ["M9", 535.12, 25], ["M9", 585.12, 25], ["M9", 635.12, 25], ["M9", 685.12, 25],
  ["M9", 35.12, 75], ["M9", 85.12, 75], ["M9", 135.12, 75], ["M9", 185.12, 75], ["M9", 235.12, 75], ["M9", 285.12, 75], ["M9", 335.12, 75], ["M9", 385.12, 75], ["M9", 435.12, 75], ["M9", 485.12, 75], ["M9", 535.12, 75], ["M9", 585.12, 75], ["M9", 635.12, 75], ["M9", 685.12, 75],
  ["M9", 35.12, 125], ["M9", 85.12, 125], ["M9", 135.12, 125], ["M9", 185.12, 125], ["M9", 235.12, 125], ["M9", 285.12, 125], ["M9", 335.12, 125], ["M9", 385.12, 125], ["M9", 435.12, 125], ["M9", 485.12, 125], ["M9", 535.12, 125], ["M9", 585.12, 125], ["M9", 635.12, 125], ["M9", 685.12, 125],
  ["M9", 35.12, 175], ["M9", 85.12, 175], ["M9", 135.12, 175], ["M9", 185.12, 175], ["M9", 235.12, 175], ["M9", 285.12, 175], ["M9", 335.12, 175], ["M9", 385.12, 175], ["M9", 435.12, 175], ["M9", 485.12, 175], ["M9", 535.12, 175], ["M9", 585.12, 175], ["M9", 635.12, 175], ["M9", 685.12, 175],
  ["M9", 35.12, 225], ["M9", 85.12, 225], ["M9", 135.12, 225], ["M9", 185.12, 225], ["M9", 235.12, 225], ["M9", 285.12, 225], ["M9", 335.12, 225], ["M9", 385.12, 225], ["M9", 435.12, 225], ["M9", 485.12, 225], ["M9", 535.12, 225], ["M9", 585.12, 225], ["M9", 635.12, 225], ["M9", 685.12, 225],
  ["M9", 35.12, 275], ["M9", 85.12, 275], ["M9", 135.12, 275], ["M9", 185.12, 275], ["M9", 235.12, 275], ["M9", 285.12, 275], ["M9", 335.12, 275], ["M9", 385.12, 275], ["M9", 435.12, 275], ["M9", 485.12, 275], ["M9", 535.12, 275], ["M9", 585.12, 275], ["M9", 635.12, 275], ["M9", 685.12, 275],
]
VSS = [
  ["M9", 57.16, 50], ["M9", 107.16, 50], ["M9", 157.16, 50], ["M9", 207.16, 50], ["M9", 257.16, 50], ["M9", 457.16, 50], ["M9", 507.16, 50], ["M9", 557.16, 50], ["M9", 607.16, 50], ["M9", 657.16, 50],
  ["M9", 57.16, 100], ["M9", 107.16, 100], ["M9", 157.16, 100], ["M9", 207.16, 100], ["M9", 257.16, 100], ["M9", 307.16, 100], ["M9", 357.16, 100], ["M9", 407.16, 100], ["M9", 457.16, 100], ["M9", 507.16, 100], ["M9", 557.16, 100], ["M9", 607.16, 100], ["M9", 657.16, 100],
  ["M9", 57.16, 150], ["M9", 107.16, 150], ["M9", 157.16, 150], ["M9", 207.16, 150], ["M9", 257.16, 150], ["M9", 307.16, 150], ["M9", 357.16, 150], ["M9", 407.16, 150], ["M9", 457.16, 150], ["M9", 507.16, 150], ["M9", 557.16, 150], ["M9", 607.16, 150], ["M9", 657.16, 150],
  ["M9", 57.16, 200], ["M9", 107.16, 200], ["M9", 157.16, 200], ["M9", 207.16, 200], ["M9", 257.16, 200], ["M9", 307.16, 200], ["M9", 357.16, 200], ["M9", 407.16, 200], ["M9", 457.16, 200], ["M9", 507.16, 200], ["M9", 557.16, 200], ["M9", 607.16, 200], ["M9", 657.16, 200],
  ["M9", 57.16, 250], ["M9", 107.16, 250], ["M9", 157.16, 250], ["M9", 207.16, 250], ["M9", 257.16, 250], ["M9", 307.16, 250], ["M9", 357.16, 250], ["M9", 407.16, 250], ["M9", 457.16, 250], ["M9", 507.16, 250], ["M9", 557.16, 250], ["M9", 607.16, 250], ["M9", 657.16, 250],
  ["M9", 57.16, 300], ["M9", 107.16, 300], ["M9", 157.16, 300], ["M9", 207.16, 300], ["M9", 257.16, 300], ["M9", 307.16, 300], ["M9", 357.16, 300], ["M9", 407.16, 300], ["M9", 457.16, 300], ["M9", 507.16, 300], ["M9", 557.16, 300], ["M9", 607.16, 300], ["M9", 657.16, 300],
]
