# hdrf_quad, functional mode, 1.5 GHz grade (ps, fF)
# Written by scripts/grade_files.py from constraints/hdrf_quad.func.sdc; edit that file, not this one.

# core_clk
set core_period 666.7
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
set rx_period 1250
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
set_clock_uncertainty -setup 30 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM views are typical only, so they take twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x128}]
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

# Sensor port
# Each word is centered on the edge that captures it, so it changes between
# 180 and 445 ps after the opposite edge. The delays are given against both
# edges and count from the rx_clk pin, not from the mean arrival.
set sensor_inputs [get_ports {rx_data[*] rx_tag[*]}]
set_input_delay -clock rx_clk -max 445 $sensor_inputs
set_input_delay -clock rx_clk -min 180 $sensor_inputs -add_delay
set_input_delay -clock rx_clk -clock_fall -max 445 $sensor_inputs -add_delay
set_input_delay -clock rx_clk -clock_fall -min 180 $sensor_inputs -add_delay

# Link to the top, core_clk
# Every link port is registered on both sides. The partition keeps 60% of the
# period inside and leaves 40% for the top's register and its route.
set core_outside [at_mean_arrival core_clk]
set core_budget [expr {0.4 * $core_period}]
set core_inputs [get_ports {core_rst_n axis_tready cfg_* sts_sel[*] est_thr*}]
set core_outputs [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser sts_data[*] est_frame[*] est_req_* est_sum*}]
set_input_delay {*}$core_outside -max $core_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Scan ports, chains 0-13 on core_clk and chain 14 on rx_clk
# The flow gates every scan output with scan_en, so in this mode they are held
# low and only the scan inputs reach registers.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_budget [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set rx_outside [at_mean_arrival rx_clk]
set rx_budget [expr {0.4 * $rx_period}]
set_input_delay {*}$rx_outside -max $rx_budget [get_ports {scan_in[14]}]
set_input_delay {*}$rx_outside -min 0 [get_ports {scan_in[14]}]
set_output_delay {*}$rx_outside -max $rx_budget [get_ports {scan_out[14]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[14]}]

# Sensor port reset
# rx_rst_n is asynchronous and enters a two-flop synchronizer in each domain.
# Bound it to one core_clk period instead of timing it against a clock. The
# zero input delays only give the bound a start in both domains, and hold is
# not checked because the pin has no phase relation to either clock.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock core_clk 0 [get_ports rx_rst_n] -add_delay
set_max_delay $core_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Crossings between rx_clk and core_clk
# Gray pointers, drop counters and reset requests pass two-flop synchronizers,
# and FIFO words are read only after their pointer has passed one. The bound
# keeps the skew between bits of a pointer under one core_clk period, and hold
# is not checked because the two clocks have no phase relation.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
