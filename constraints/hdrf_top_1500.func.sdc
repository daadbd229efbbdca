# hdrf_top, functional mode, 1.5 GHz grade (ps, fF)
# Written by scripts/grade_files.py from constraints/hdrf_top.func.sdc; edit that file, not this one.

# core_clk
set core_period 666.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk0-3, one forwarded clock a sensor port
set rx_period 1250
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period $rx_period [get_ports rx_clk$port]
    set_clock_uncertainty -setup 30 [get_clocks rx_clk$port]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

# hclk
set ahb_period 4000
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 100 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The estimator RAM view is typical only, so it takes twice the derate of the cells.
set sram_cells [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Test controls
# Scan shift and the reset bypass are off in mission mode, so the scan muxes
# and the synchronizer bypass muxes pass only their functional inputs.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Sensor ports
# Each word is centered on the edge that captures it, so it changes between
# 180 and 445 ps after the opposite edge. The delays are given against both
# edges and count from the rx_clk pin, not from the mean arrival.
foreach port {0 1 2 3} {
    set sensor_inputs [get_ports "rx_data$port\[*\] rx_tag$port\[*\]"]
    set_input_delay -clock rx_clk$port -max 445 $sensor_inputs
    set_input_delay -clock rx_clk$port -min 180 $sensor_inputs -add_delay
    set_input_delay -clock rx_clk$port -clock_fall -max 445 $sensor_inputs -add_delay
    set_input_delay -clock rx_clk$port -clock_fall -min 180 $sensor_inputs -add_delay
}

# ISP outputs, AXI4-Stream
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 300 [get_ports {axis*_tdata[*] axis*_tvalid axis*_tlast axis*_tuser}]
set_output_delay {*}$core_outside -min 0 [get_ports {axis*_tdata[*] axis*_tvalid axis*_tlast axis*_tuser}]
set_input_delay {*}$core_outside -max 330 [get_ports axis*_tready]
set_input_delay {*}$core_outside -min 0 [get_ports axis*_tready]

# AHB-Lite, hresetn included since it is released on an hclk edge
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp}]
set_input_delay {*}$ahb_outside -max 1800 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max 1800 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Interrupt
set_output_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] [get_ports irq]
set_output_delay {*}$ahb_outside -min 0 [get_ports irq]

# Scan ports
# Partition q shifts chains 15q to 15q+13 on core_clk and 15q+14 on its
# rx_clk. The top's own chains are 60 to 66 on core_clk and 67 on hclk. Every
# scan output is gated by scan_en, so in this mode they are held low and only
# the scan inputs reach registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
    if {$chain >= 60 || $chain % 15 != 14} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

foreach port {0 1 2 3} {
    set rx_outside [at_mean_arrival rx_clk$port]
    set chain [expr {15 * $port + 14}]
    set_input_delay {*}$rx_outside -max [expr {0.4 * $rx_period}] [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$rx_outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$rx_outside -max [expr {0.4 * $rx_period}] [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# With scan_en held low every scan flop takes D, so a scan input can't reach a
# register's state in this mode. The kit's scan flops keep one SI setup check
# that doesn't depend on SE, which would time the partitions' chain heads from
# the west edge pins against a core_clk budget, so setup from the scan inputs
# is not checked here. Shift mode times them, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[*]}]

# Each partition gates its scan outputs with scan_en inside, which its timing
# view can't show, so their pins are held at the value that the gates give.
set_case_analysis 0 [get_pins {u_quad*/scan_out[*]}]

set_input_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] [get_ports {scan_in[67]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$ahb_outside -max [expr {0.4 * $ahb_period}] [get_ports {scan_out[67]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[67]}]

# Reset pins
# core_rst_n and rx_rst_n0-3 are asynchronous. Each enters a two-flop
# synchronizer in every domain that it clears (those of rx_rst_nN inside
# partition N), so they are bounded to one core_clk period instead of being
# timed against a clock. The zero input delays only give the bound a start in
# each domain, and hold is not checked because the pins have no phase relation
# to any clock.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports core_rst_n] -add_delay
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
    set_input_delay -clock core_clk 0 [get_ports rx_rst_n$port] -add_delay
}
set reset_pins [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $core_period -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings between hclk and core_clk
# Handshake requests, acknowledges and resets pass two-flop synchronizers, and
# their data is held until the other side has seen the request. The frame
# toggle of STATUS.FRAME passes one too, and flips once a frame. The bound
# keeps that data settled within one core_clk period, and hold is not checked
# because the two clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# hresetn also enters a synchronizer in core_clk. Its 1.8 ns outside the pin
# counts in the arrival, so its bound is that plus one core_clk period.
set_max_delay [expr {1800 + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks core_clk]
