VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1026240 1334340 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2116 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - imem0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 7560 ) W ;
    - imem1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 434200 ) W ;
    - imem2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 902180 7560 ) E ;
    - imem3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 500000 434200 ) N ;
    - fbuf RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 335040 1107010 ) N ;
    - in_keepout sg13g2_sdfrbpq_1 + PLACED ( 130080 100170 ) N ;
    - plain_flop sg13g2_dfrbpq_1 + PLACED ( 400080 332640 ) N ;
END COMPONENTS
PINS 3 ;
    - ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1025880 907620 ) N ;
    - enc_clk_o[0] + NET enc_clk_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 360 ) N ;
    - res_valid_o + NET res_valid_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 100080 1333340 ) N ;
END PINS
NETS 3 ;
    - ring_in_valid ( PIN ring_in_valid ) ;
    - enc_clk_o[0] ( PIN enc_clk_o[0] ) ;
    - res_valid_o ( PIN res_valid_o ) ;
END NETS
END DESIGN
