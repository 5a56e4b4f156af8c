VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 42 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 4320 0 ) N ;
    - u_logic.a sg13g2_buf_1 + PLACED ( 8640 0 ) N ;
    - u_logic.b sg13g2_buf_1 + PLACED ( 10560 0 ) N ;
    - u_logic.c sg13g2_buf_1 + PLACED ( 0 3780 ) FS ;
    - holding_register sg13g2_buf_1 + PLACED ( 1920 3780 ) FS ;
END COMPONENTS
END DESIGN
