VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrdb_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42768 108540 ) ;
COMPONENTS 5 ;
    - u_fast_inv INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_fast_buf BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - u_plain_inv INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u_plain_nand NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
