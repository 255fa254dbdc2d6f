VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_wide ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460000 250000 ) ;
COMPONENTS 4 ;
    - u_part0 enc_part + FIXED ( 30000 30000 ) N ;
    - u_part1 enc_part + FIXED ( 160000 30000 ) N ;
    - u_part2 enc_part + FIXED ( 300000 50000 ) N ;
    - u_buffer sg13g2_buf_1 + PLACED ( 140000 60000 ) N ;
END COMPONENTS
END DESIGN
