# fails: scan chain 0
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1075200 1398600 ) ;
ROW ROW_0 CoreSite 5280 7560 N DO 2218 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 400080 332640 ) N ;
    - u_sync.stage1 sg13g2_sdfrbpq_1 + PLACED ( 410160 332640 ) N ;
    - stray sg13g2_sdfrbpq_1 + PLACED ( 420240 332640 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 200160 1398240 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 210240 1398240 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 907620 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1074840 907620 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( first CLK ) ( stray CLK ) ;
    - ring_clk ( PIN ring_clk ) ( u_sync.stage1 CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) ;
    - first_q ( first Q ) ( u_sync.stage1 SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1 Q ) ;
END NETS
END DESIGN
