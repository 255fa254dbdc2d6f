set design enc_part
set macro_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set imem_master RM_IHPSG13_1P_256x32_c2_bm_bist
set fbuf_master RM_IHPSG13_2P_512x32_c2_bm_bist

# outline, in sites of 0.48 um and rows of 3.78 um
set core_sites 2116
set core_rows 349
set core_margin_x 5.28
set core_margin_y 7.56

# macros
set macro_halo_x 20.0
set macro_halo_y 10.0
set imem_gap 10.0

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 50.4
set strap_offset 12.0
set fbuf_strap_width 2.0
set fbuf_strap_pitch 21.0

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set target_utilization 66.0
set place_density 0.70

# scan chains: 0 to 6 on clk, 7 on ring_clk
set scan_chains 8
