VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20160 7560 ) ;
ROW ROW_0 CoreSite 0 0 N DO 42 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 42 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 4320 0 ) N ;
    - delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 8640 0 ) N ;
    - delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 12960 0 ) N ;
    - delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 0 3780 ) FS ;
    - delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 4320 3780 ) FS ;
    - delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 8640 3780 ) FS ;
    - delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 12960 3780 ) FS ;
END COMPONENTS
END DESIGN
