VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riverbed_cpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4480000 1512000 ) ;
COMPONENTS 4 ;
    - u_quad0 antenna_quad + FIXED ( 30000 300000 ) N ;
    - u_quad1 antenna_quad + FIXED ( 1126640 300000 ) N ;
    - u_quad2 antenna_quad + FIXED ( 2243280 300000 ) FN ;
    - u_quad3 antenna_quad + FIXED ( 3359920 300000 ) FN ;
END COMPONENTS
END DESIGN
