# fails: supply pins
# fails: macro supplies
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075200 1398600 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2218 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 5280 1387260 FS DO 2218 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - imem0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 7560 ) W ;
    - cell sg13g2_sdfrbpq_1 + PLACED ( 400080 7560 ) N ;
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
SPECIALNETS 2 ;
    - VDD ( * VDD ) ( * VDD! ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5280 11340 ) ( 1069920 11340 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 1387260 ) ( 1069920 1387260 ) ;
    - VSS ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 5280 7560 ) ( 1069920 7560 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 5280 1391040 ) ( 1069920 1391040 ) ;
END SPECIALNETS
NETS 4 ;
    - enc_clk_o[0] ( PIN enc_clk_o[0] ) ;
    - enc_clk_o[1] ( PIN enc_clk_o[1] ) ;
    - enc_clk_o[2] ( PIN enc_clk_o[2] ) ;
    - enc_clk_o[3] ( PIN enc_clk_o[3] ) ;
END NETS
END DESIGN
