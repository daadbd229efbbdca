# hdrf_top, scan shift mode (ps, fF)

# Clocks, 100 MHz on every domain
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period $shift_period [get_ports rx_clk$port]
    set_clock_uncertainty -setup 30 [get_clocks rx_clk$port]
    set_clock_uncertainty -hold 8 [get_clocks rx_clk$port]
}

create_clock -name hclk -period $shift_period [get_ports hclk]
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
# The chains shift and the reset synchronizers are bypassed for the whole mode,
# so only the scan and bypass paths of those muxes are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester timing, 2.5 ns each way
set tester_budget 2500

# Sensor ports and the rx_clk chains, 15N+14 for port N
foreach port {0 1 2 3} {
    set rx_outside [at_mean_arrival rx_clk$port]
    set chain [expr {15 * $port + 14}]
    set rx_inputs [get_ports "rx_data$port\[*\] rx_tag$port\[*\] scan_in\[$chain\]"]
    set_input_delay {*}$rx_outside -max $tester_budget $rx_inputs
    set_input_delay {*}$rx_outside -min 0 $rx_inputs
    set_output_delay {*}$rx_outside -max $tester_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$rx_outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# core_clk ports: ISP outputs and the core_clk chains, those of the partitions
# and the top's own 60 to 66
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 67} {incr chain} {
    if {$chain >= 60 || $chain % 15 != 14} {
        lappend core_scan_in "scan_in\[$chain\]"
        lappend core_scan_out "scan_out\[$chain\]"
    }
}
set core_outside [at_mean_arrival core_clk]
set core_inputs [concat [get_ports axis*_tready] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {axis*_tdata[*] axis*_tvalid axis*_tlast axis*_tuser}] [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# hclk ports: AHB-Lite, the interrupt and the hclk chain
set ahb_outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready scan_in[67]}]
set ahb_outputs [get_ports {hreadyout hrdata[*] hresp irq scan_out[67]}]
set_input_delay {*}$ahb_outside -max $tester_budget $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set_output_delay {*}$ahb_outside -max $tester_budget $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Reset pins
# core_rst_n and rx_rst_n0-3 stay asynchronous to every clock, and in test mode
# they reach the flops through the synchronizer bypass. The bound leaves the
# tester its 2.5 ns of the period, the zero input delays only give it a start
# in each domain, and hold is not checked.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports core_rst_n] -add_delay
foreach port {0 1 2 3} {
    set_input_delay -clock rx_clk$port 0 [get_ports rx_rst_n$port]
    set_input_delay -clock core_clk 0 [get_ports rx_rst_n$port] -add_delay
}
set reset_pins [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay [expr {$shift_period - $tester_budget}] -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Crossings between hclk and core_clk
# The handshakes still cross in this mode, and the bypassed synchronizers add
# paths from hresetn to core_clk flops. They keep a bound of one shift period,
# with no hold check between the clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
