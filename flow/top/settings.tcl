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

# own scan chains: three on core_clk, one on hclk
set scan_plan {core_clk 3 hclk 1}
set async_inputs {core_rst_n}
set max_chain_length 2000
