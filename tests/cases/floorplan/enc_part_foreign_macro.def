# fails: macros
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075200 1398600 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2218 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 5280 1387260 FS DO 2218 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - imem0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 7560 ) W ;
    - imem1 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 434200 ) W ;
    - imem2 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 951140 7560 ) E ;
    - imem3 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 951140 434200 ) E ;
    - fbuf RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 384000 1171270 ) N ;
    - extra RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 400000 500000 ) N ;
END COMPONENTS
PINS 4 ;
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
END PINS
NETS 4 ;
    - enc_clk_o[0] ( PIN enc_clk_o[0] ) ;
    - enc_clk_o[1] ( PIN enc_clk_o[1] ) ;
    - enc_clk_o[2] ( PIN enc_clk_o[2] ) ;
    - enc_clk_o[3] ( PIN enc_clk_o[3] ) ;
END NETS
END DESIGN
