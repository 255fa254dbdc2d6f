# fails: keep-outs
# fails: pin sides
# fails: orientation
# fails: routing layers
# fails: scan flops
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075200 1398600 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2218 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 5280 1387260 FS DO 2218 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - imem0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 7560 ) W ;
    - imem1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 434200 ) W ;
    - imem2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 951140 7560 ) E ;
    - imem3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 500000 434200 ) N ;
    - fbuf RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 100320 1171270 ) N ;
    - in_keepout sg13g2_sdfrbpq_1 + PLACED ( 130080 100170 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 400080 332640 ) N ;
END COMPONENTS
PINS 6 ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1074840 907620 ) N ;
    - enc_clk_o[0] + NET enc_clk_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 360 ) N ;
    - enc_clk_o[1] + NET enc_clk_o[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 396960 360 ) N ;
    - enc_clk_o[2] + NET enc_clk_o[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 593760 360 ) N ;
    - enc_clk_o[3] + NET enc_clk_o[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 790560 360 ) N ;
    - res_valid_o + NET res_valid_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 100080 1397600 ) N ;
END PINS
NETS 6 ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - enc_clk_o[0] ( PIN enc_clk_o[0] ) ;
    - enc_clk_o[1] ( PIN enc_clk_o[1] ) ;
    - enc_clk_o[2] ( PIN enc_clk_o[2] ) ;
    - enc_clk_o[3] ( PIN enc_clk_o[3] ) ;
    - res_valid_o ( PIN res_valid_o ) ;
END NETS
END DESIGN
