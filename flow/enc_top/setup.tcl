set design enc_top
set macro_masters {}
set partition_master enc_part

# outline
set edge_margin 30.0
set channel_width 30.0
set strip_height 180.0
set core_margin 4.8

# keep-out around each partition
set partition_halo 4.8

# power grid
set rail_width 0.44
set tm1_strap_width 4.0
set tm1_straps_per_partition 21
set tm1_pair_spacing 4.0
set tm2_strap_width 4.0
set tm2_strap_pitch 60.0
set tm2_strap_offset 10.0

# routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set target_utilization 66.0
set place_density 0.70

# scan chains: 0 to 6 on clk, 7 on ring_clk
set scan_chains 8
