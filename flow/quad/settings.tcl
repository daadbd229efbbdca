# Partition floorplan figures

set utilization 0.62
set core_margin 1.08
set macro_halo 2.0
set min_channel 14.0
set south_band 24.0
set pair_spacing 1.0
set place_density 0.70

# The partition is placed four times, mirrored too, so its size stays on a grid that
# keeps every routing track and row in step: 1.728 um across and 8.64 um up.
set width_step 1.728
set height_step 8.64

set signal_layers M2-M6
set max_layer M6
set pin_layer M5
set sensor_pin_pitch 0.96
set north_pin_pitch_max 0.48

# chains 0-13 on core_clk, chain 14 on rx_clk
set scan_plan {core_clk 14 rx_clk 1}
set async_inputs {rx_rst_n}
set max_chain_length 2000

# SLVT share of the level's cells at every stage, in percent, under the specification's
# 35% so that late repair has room
set slvt_share_max 25

# Spare cells for metal-only ECOs: a group at every free point of a square grid, with a flop
# on each clock. The pitch sets the share of the level's cells, taps aside, which the step
# holds within a quarter of spare_share (13 um gives 144 groups of eight, 1.06 %).
# The kit has no 2:1 mux cell, so an AO22 stands for one, with a spare inverter on its select.
set spare_cells {
  inverter1 INVx2_ASAP7_75t_L
  inverter2 INVx2_ASAP7_75t_L
  nand NAND2x1_ASAP7_75t_L
  nor NOR2x1_ASAP7_75t_L
  mux AO22x1_ASAP7_75t_L
  buffer BUFx2_ASAP7_75t_L
}
set spare_flop DFFHQNx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
set spare_clocks {core_clk}
set spare_pitch 13.0
set spare_share 0.01

# Clock trees: LVT buffers on M4-M6, a bound on skew so that the builder doesn't spend it
# on timing, and a small hold margin for the top's view of the partition
set clock_layers M4-M6
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
set clock_skip_nets {}
set hold_margin 5

# Sensor capture window
# The repair reads hold at the capture row about 90 ps worse at FF than a plain report of
# the same database, and then pads the sensor data far past the window's centre. Its nets
# are kept from the repair, and each bit gets five buffers behind its port buffer instead.
# Unpadded, setup at SS is about 300 ps and hold at FF about 15 ps. A BUFx4 (RVT) adds
# about 20 ps at FF and 40 ps at SS, so five of them put both near 110 ps. The kit's
# delay cells take three times as long at SS as at FF and would waste the window.
set sensor_delay_ports {rx_data* rx_tag*}
set sensor_delay_cell BUFx4_ASAP7_75t_R
set sensor_delay_count 5
set sram_clock_lead 30
set sram_clock_reach 60
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Routing: detailed routing starts only from global routes without overflow and with
# setup and hold nearly met, and stops after an hour
set route_min_setup -35
set route_min_hold -5
set route_time_limit 3600
# The repair on the extracted wires aims 5 ps above zero, since the detailed route and
# the fill that follow it took a repair to 0 ps down to -0.1 ps (run record 23).
set route_setup_margin 5

# Slew and load are repaired with a tenth of each limit in hand, because the routed wires
# come out longer than the placement's estimate.
set slew_margin 10

# Ports and pins that the modes hold constant, and the buffer behind each other input port
set constant_inputs {scan_en test_mode}
set constant_pins {}
set port_buffer BUFx4_ASAP7_75t_L
set plain_stubs {}
set sensor_ports {}
set sensor_buffered_clocks {}
