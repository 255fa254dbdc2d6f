set design enc_part
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set imem_master RM_IHPSG13_1P_256x32_c2_bm_bist
set fbuf_master RM_IHPSG13_2P_512x32_c2_bm_bist

# outline, in sites of 0.48 um and rows of 3.78 um
set core_sites 2263
set core_rows 373
set core_margin_x 5.28
set core_margin_y 7.56

# macros
# The keep-outs hold the SRAMs' pin escapes and the hold buffers on their
# inputs; the recovered partition (64.8% routed) needs no more.
set macro_halo_x 20.0
set macro_halo_y 10.0
set imem_gap 10.0

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
# No strap may straddle an edge of the rotated SRAMs' Metal4 supply pins, which
# end inside the macro, because a strap that covers a pin by less than a via
# gets no via there (PDN-0110). VDD and VSS straps alternate every 25.2 um, and
# with the first centred 13.92 um into the core every strap keeps at least
# 2 um clear of those edges on both columns, the most that any offset gives
# at this core width.
set strap_offset 13.92
set fbuf_strap_width 2.0
set fbuf_strap_pitch 21.0

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set top_routing_layer TopMetal1
# Metal2 is kept the emptiest because the cells' pins are reached through it, and
# a crowded Metal2 slows the detailed router most.
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4-TopMetal1 0.15}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set target_utilization 66.0
# The recovered partition places at 63% of the core, so at 0.70 the cells
# spread over the area between the columns and leave the rows along the south
# edge and beside the frame buffer to port buffers and the tree.
set place_density 0.70
# A tie cell drives at most eight pins, the cells' fanout limit.
set tie_loads 8
set tie_span 50.0

# scan chains: 0 to 6 on clk, 7 on ring_clk
set scan_chains 8
set scan_column_width 30.0

# clock tree
set cts_cluster_size 8
set cts_max_skew 0.15

# repair
set setup_margin 0.05
set max_wire_length 0
# Flat timing across both levels is to keep 0.05 ns of hold, and the router's
# extraction read the fast corner up to 10 ps above sign-off's on this level.
set hold_margin 0.06
# Routed repair extracts with the router's engine, which reads each path within
# about 0.2 ns of sign-off's either way, so its margin is the 0.10 ns aimed at
# with 0.05 ns in hand.
set routed_setup_margin 0.15
# The repair rounds extract the nets far from a limit quickly, about 2% off.
set routed_limit_margin 5
set sram_hold_margin 0.1

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
