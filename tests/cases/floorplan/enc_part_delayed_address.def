# fails: branch path
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1096800 1425060 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2263 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - imem0 RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 5280 7560 ) W ;
    - hold_address sg13g2_dlygate4sd3_1 + PLACED ( 400080 7560 ) N ;
END COMPONENTS
NETS 1 ;
    - address4 ( hold_address X ) ( imem0 A_ADDR[4] ) ;
END NETS
END DESIGN
