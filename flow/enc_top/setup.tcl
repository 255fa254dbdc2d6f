set design enc_top
set macro_masters {}
set partition_master enc_part

# outline
# Each band is sized from what runs in it, in the implementation document.
set south_margin 20.16
set side_margin 19.2
set channel_width 15.36
set north_channel 15.0
set strip_rows 25
set core_margin 4.8

# keep-out around each partition
set partition_halo 4.8

# power grid
set rail_width 0.44
set tm1_strap_width 4.0
set tm1_straps_per_partition 21
set tm1_pair_spacing 2.0
# The core grid's straps keep 2 um from a partition, over the 1.64 um spacing of
# TopMetal1, so that a 10 um supply pair fits in each 15.36 um channel.
set grid_halo 2.0
set tm2_strap_width 4.0
set tm2_strap_pitch 60.0
set tm2_strap_offset 10.0
# The MCU feeds the straps only at the west and east edges, and the strip's
# logic draws its current from the straps over the strip alone, so they stand
# three times as dense there.
set tm2_strip_pitch 20.0

# routing
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-Metal5
set top_routing_layer TopMetal2
# The strip's cells are sparse, and its north edge carries the pins, so less of
# Metal2 and Metal3 is held back than in a partition.
set layer_adjustments {Metal2 0.5 Metal3 0.3 Metal4-TopMetal2 0.15}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.70

# scan chains: 0 to 6 on clk, 7 on ring_clk
set scan_chains 8
set scan_column_width 30.0

# The top's chains end at u_part0's west edge, so they run from east to west.
set scan_eastward 0
set scan_sink_instance u_part0

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15

# repair
set setup_margin 0.3
# The strip's register read mux gathers bits from across the whole strip, and its
# long wires read far slower routed than estimated, so they get repeaters by length.
set max_wire_length 400
# Flat timing across both levels is to keep 0.05 ns of hold, and the router's
# extraction read the fast corner up to 20 ps above sign-off's on this level.
set hold_margin 0.07
# Routed repair extracts with the router's engine, which reads each path within
# about 0.2 ns of sign-off's either way, so its margin is the 0.10 ns aimed at
# with 0.05 ns in hand.
set routed_setup_margin 0.15
# The repair rounds extract the nets far from a limit quickly, about 2% off.
set routed_limit_margin 5

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
