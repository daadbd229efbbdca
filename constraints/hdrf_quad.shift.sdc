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
set tester_budget 2500
set core_outside [at_mean_arrival core_clk]
set core_inputs [concat [get_ports {core_rst_n axis_tready cfg_* sts_sel[*] est_thr*}] \
                   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [concat [get_ports {axis_tdata[*] axis_tvalid axis_tlast axis_tuser sts_data[*] est_frame[*] est_req_* est_sum*}] \
                    [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set_input_delay {*}$core_outside -max $tester_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $tester_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

set rx_outside [at_mean_arrival rx_clk]
set rx_inputs [get_ports {rx_data[*] rx_tag[*] scan_in[8]}]
set_input_delay {*}$rx_outside -max $tester_budget $rx_inputs
set_input_delay {*}$rx_outside -min 0 $rx_inputs
set_output_delay {*}$rx_outside -max $tester_budget [get_ports {scan_out[8]}]
set_output_delay {*}$rx_outside -min 0 [get_ports {scan_out[8]}]

# Sensor port reset
# rx_rst_n stays asynchronous to both clocks, and in test mode it reaches the
# flops through the synchronizer bypass. The bound leaves the tester its 2.5 ns.
set_max_delay [expr {$shift_period - $tester_budget}] -ignore_clock_latency -from [get_ports rx_rst_n]

# Crossings between rx_clk and core_clk
# The Gray pointers, drop counters and reset requests still cross in this mode,
# and the bypassed reset synchronizers add paths from core_rst_n to rx_clk flops.
# They keep a bound of one shift period, with no hold check between the clocks.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
