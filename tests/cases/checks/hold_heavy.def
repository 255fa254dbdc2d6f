VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 8 ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 0 0 ) N ;
    - u_inv0 sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
    - u_inv1 sg13g2_inv_1 + PLACED ( 12000 0 ) N ;
    - u_nand sg13g2_nand2_1 + PLACED ( 14000 0 ) N ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 0 3780 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 4000 3780 ) FS ;
    - u_delay sg13g2_dlygate4sd3_1 + PLACED ( 10000 3780 ) FS ;
    - u_fill sg13g2_fill_2 + PLACED ( 20000 0 ) N ;
END COMPONENTS
END DESIGN
