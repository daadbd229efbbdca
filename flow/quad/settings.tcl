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

# chains 0-7 on core_clk, chain 8 on rx_clk
set scan_plan {core_clk 8 rx_clk 1}
set async_inputs {rx_rst_n}
set max_chain_length 2000
