VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mrdb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 357984 143208 ) ;
COMPONENTS 10 ;
    - u_lane0 mrdb_lane + FIXED ( 0 34668 ) N ;
    - u_lane1 mrdb_lane + FIXED ( 42768 34668 ) N ;
    - u_lane2 mrdb_lane + FIXED ( 85536 34668 ) N ;
    - u_lane3 mrdb_lane + FIXED ( 128304 34668 ) N ;
    - u_lane4 mrdb_lane + FIXED ( 171072 34668 ) N ;
    - u_lane5 mrdb_lane + FIXED ( 213840 34668 ) N ;
    - u_lane6 mrdb_lane + FIXED ( 256608 34668 ) N ;
    - u_lane7 mrdb_lane + FIXED ( 299376 34668 ) N ;
    - u_sram_pc0_wr_a.u_macro fakeregfile_64x64 + FIXED ( 30000 3000 ) FN ;
    - u_top_inv INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
