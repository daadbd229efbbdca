# hdrf_quad, scan shift mode (ps, fF)

# Clocks, 100 MHz on every domain
set shift_period 10000
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name rx_clk -period $shift_period [get_ports rx_clk]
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
# The chains shift and the reset synchronizers are bypassed for the whole mode,
# so only the scan and bypass paths of those muxes are timed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Tester timing, 2.5 ns each way
# Chains 0-13 shift on core_clk and chain 14 on rx_clk.
set tester_budget 2500
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_outside [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {core_rst_n axis_tready cfg_* sts_sel[*] est_thr*}] [get_ports $core_scan_in]]
set core_outputs [concat [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser sts_data[*] est_frame[*] est_req_* est_sum*}] \
                    [get_ports $core_scan_out]]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_tag[*] scan_in[14]}]
set_input_delay {*}$rx_outside -max $tester_budget $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max $tester_budget [get_ports {scan_out[14]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[14]}]

# Sensor port reset
# rx_rst_n stays asynchronous to both clocks, and in test mode it reaches the
# flops through the synchronizer bypass. The bound leaves the tester its 2.5 ns,
# the zero input delays only give it a start in both domains, and hold is not
# checked.
set_input_delay -clock rx_clk 0 [get_ports rx_rst_n]
set_input_delay -clock core_clk 0 [get_ports rx_rst_n] -add_delay
set_max_delay [expr {$shift_period - $tester_budget}] -ignore_clock_latency -from [get_ports rx_rst_n]
set_false_path -hold -from [get_ports rx_rst_n]

# Crossings between rx_clk and core_clk
# The Gray pointers, drop counters and reset requests still cross in this mode,
# and the bypassed reset synchronizers add paths from core_rst_n to rx_clk flops.
# They keep a bound of one shift period, with no hold check between the clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
