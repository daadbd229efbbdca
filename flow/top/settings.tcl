# Top floorplan figures; the partition floorplan reads the top_ ones too

set top_aspect 2.2
set top_utilization 0.62
set top_margin 2.16
set partition_channel 6.912
set max_partition_channel 12.0
set north_strip 40.0
set keepout_width_share 0.2
set keepout_height_share [expr {1.0 / 6.0}]

set macro_halo 2.0
set min_channel 14.0
set signal_layers M2-M7
set max_layer M7
set pin_layer M5
set west_pin_layer M4
set west_pin_pitch_max 0.48
set place_density 0.65

# own scan chains: seven on core_clk, one on hclk
set scan_plan {core_clk 7 hclk 1}
set async_inputs {core_rst_n}
set max_chain_length 2000

# SLVT share of the level's cells at every stage, in percent, under the specification's
# 35% so that late repair has room
set slvt_share_max 25

# Spare cells for metal-only ECOs: a group at every free point of a square grid, with a flop
# on each clock. The pitch sets the share of the level's own cells, taps aside, which the
# step holds within a quarter of spare_share (29 um gives 45 groups of nine, 0.96 %).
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
set spare_clocks {core_clk hclk}
set spare_pitch 29.0
set spare_share 0.01

# Clock trees: LVT buffers on M4-M7, skew bounded as in the partitions
set clock_layers M4-M7
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 50
# Each rx_clk goes from its pin straight up to its partition's pin, a stub as short and as
# plain as its data, so it gets no buffer.
set clock_skip_nets {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set hold_margin 5
set sram_clock_lead 30
set sram_clock_reach 60
set sram_clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# Partitions' core_clk pins are hung on the tree net within reach that brings their
# registers to the mean arrival of the top's own. The placement's estimate puts the top's
# deep tree later than it comes out routed, so the pins aim ahead of the estimate's target,
# and on the routed wires their buffers are sized again. A lead of 38 ps (run 22) left the
# 2.0 partitions' pins 20 ps early on the routed wires with their slowest buffer, so their
# registers came 14 ps before the top's; at 18 ps the routed buffers land within 1.1 ps.
set block_clock_pin core_clk
set block_clock_reach 150
set block_clock_lead 18

# core_clk trunk: LVT repeaters along the north strip to the partitions' pins and to a tap
# above the centre column, below which the tree builder builds the top's own tree. With 0 the
# builder builds the whole tree and the partitions' pins are hung on it.
set clock_trunk 1
set trunk_clock core_clk
set trunk_spacing 120
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_split_buffer BUFx16f_ASAP7_75t_L
set trunk_delay_buffer BUFx4_ASAP7_75t_L
set trunk_layers M6-M7
# The kit's tables of widths on M4 to M7 have no double width, and the router writes a rule of
# double width as taper, so the trunk keeps the least width and takes double spacing.
set trunk_rule_spacing {M4:M7 *2}

# AXI output registers: the 67 flops of each port stand in a cluster of this width under the
# port's pins, so that its tready pin reaches every load select on short wires. They stay on
# the tree builder's own tree, which puts them a little ahead of the mean arrival: hung on a
# buffer of their own at the mean, they missed hold by 10.9 ps at global routing, because the
# pin's minimum delay of 0 counts from the mean with no credit for the common clock path.
set port_register_count 67
set port_cluster_width 12.0
# After each repair, hold behind the tready pins is brought to this margin at the registers'
# own pins, as long as each register keeps the setup floor. The flat check counts the port
# budgets from the chip's mean core_clk arrival, which at FF comes before the top's own
# registers' mean (362.7 against 367.1 ps late, run 68), and on the 2.2 layout it read the
# tready paths 9.9 ps below this session: u_axis0.tdata[19] at -1.85 ps flat, +5.8 ps in
# the top's sign-off and +8.1 ps here, with a margin of 8 ps. The margin therefore covers
# that difference and leaves about 6 ps at the flat check.
set port_hold_margin 16
set port_hold_setup_floor 3
# hold buffers, the slower first
set port_hold_buffers {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}

# Routing: detailed routing starts only from global routes without overflow and with
# setup and hold nearly met, and stops after an hour. The routed stage repairs hold again
# on the extracted wires, so the top may start with a few ps of hold left on a handful of
# paths (-6.4 ps on three estimator scan paths with the trunk and the denser grid, -11.6 ps
# behind axis0_tready with the per-frame EST).
set route_min_setup -35
set route_min_hold -12
set route_time_limit 3600
# On the extracted wires the top repairs setup to 10 ps. The flat check counts the ISP
# budgets from the chip's mean core_clk arrival, which the sign-off's extraction put 5.9 ps
# after the mean of the top's own registers (run 26), and the flow's extraction read the
# tready paths 3.6 ps worse than the sign-off's. The earlier stages keep 0, since a margin
# at global routing resizes the whole top and leaves hold misses behind (74 at -16.6 ps).
set route_setup_margin 10

# Slew and load are repaired with a tenth of each limit in hand, because the routed wires
# come out longer than the placement's estimate.
set slew_margin 10

# Ports and pins that the modes hold constant, and the buffer behind each other input port
set constant_inputs {scan_en test_mode}
set constant_pins {u_quad*/scan_out[*]}
set port_buffer BUFx4_ASAP7_75t_L
# A partition's scan output crosses up to 440 um of the top to its port on the west edge,
# which a BUFx4 drove at 358 ps of slew against the 320 ps limit. The top's own chains end
# on the same buffer.
set block_scan_buffer BUFx12f_ASAP7_75t_L
set plain_stubs {}
# Sensor ports: the partitions stand a band of rows above the core's south edge, and each
# sensor input and each rx_clk gets the same buffer in that band, right beside its pin, so
# that data and clock stay matched on their way to the capture row.
set sensor_band 4.32
set sensor_ports {rx_clk* rx_data* rx_tag* rx_rst_n*}
set sensor_buffered_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set sensor_delay_ports {}
