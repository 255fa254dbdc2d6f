# fails: pin order
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN enc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4451040 1568700 ) ;
ROW ROW_410 CoreSite 4800 1557360 N DO 9253 BY 1 STEP 480 0 ;
COMPONENTS 5 ;
    - u_part0 enc_part + FIXED ( 29760 30000 ) N ;
    - u_part1 enc_part + FIXED ( 1134960 30000 ) N ;
    - u_part2 enc_part + FIXED ( 2240160 30000 ) N ;
    - u_part3 enc_part + FIXED ( 3345360 30000 ) N ;
    - u_trigger.flop sg13g2_sdfrbpq_1 + PLACED ( 2000160 1557360 ) N ;
END COMPONENTS
PINS 14 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2221920 1568340 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2223360 1568340 ) N ;
    - res_valid_o + NET res_valid_o + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1618560 1568340 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1622400 1568340 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1623840 1568340 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1625280 1568340 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1626720 1568340 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1628160 1568340 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1629600 1568340 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1631040 1568340 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1632480 1568340 ) N ;
    - enc_clk_o[0] + NET enc_clk_o[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 234720 360 ) N ;
    - enc_clk_o[4] + NET enc_clk_o[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 1340160 360 ) N ;
    - tbase_i[0] + NET tbase_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + FIXED ( 2208480 360 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ;
    - rst_n ( PIN rst_n ) ;
    - res_valid_o ( PIN res_valid_o ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - enc_clk_o[0] ( PIN enc_clk_o[0] ) ;
    - enc_clk_o[4] ( PIN enc_clk_o[4] ) ;
    - tbase_i[0] ( PIN tbase_i[0] ) ;
END NETS
END DESIGN
