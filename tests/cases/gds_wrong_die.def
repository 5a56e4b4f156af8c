# the top's die made 100 um narrower, a fifth partition and a master with no cell in any GDS;
# the read-back of the real assembled GDS against this file must fail
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riverbed_cpc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4276160 1512000 ) ;
COMPONENTS 7 ;
    - u_quad0 antenna_quad + FIXED ( 4800 301300 ) N ;
    - u_quad1 antenna_quad + FIXED ( 1101120 301300 ) N ;
    - u_quad2 antenna_quad + FIXED ( 2197920 301300 ) FN ;
    - u_quad3 antenna_quad + FIXED ( 3294720 301300 ) FN ;
    - u_quad4 antenna_quad + FIXED ( 4391520 301300 ) FN ;
    - u_report_queue.u_fifo.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1053600 3780 ) FS ;
    - u_spare sg13g2_spare_cell_1 + PLACED ( 26400 136080 ) N ;
END COMPONENTS
END DESIGN
