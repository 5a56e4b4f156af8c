VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_quad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1009920 1020600 ) ;
ROW row_0 CoreSite 4800 3780 N DO 2084 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 4800 400000 FS DO 2084 BY 1 STEP 480 0 ;
ROW row_2 CoreSite 4800 1013040 N DO 2084 BY 1 STEP 480 0 ;
ROW row_3 CoreSite 4800 816480 N DO 2084 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_bank0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 4800 824040 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 588480 824040 ) FS ;
    - u_loop_state.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 4800 3780 ) N ;
    - u_port.phase_valid sg13g2_sdfrbpq_1 + PLACED ( 500000 500000 ) N ;
END COMPONENTS
PINS 5 ;
    - sample_i[0] + NET sample_i[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 500000 0 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 300000 1020600 ) S ;
    - cfg_ack + NET cfg_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -1000 0 ) ( 1000 2000 ) + PLACED ( 900000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -100 0 ) ( 100 720 ) + PLACED ( 950000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER Metal1 ( -1000 0 ) ( 1000 2000 ) + FIXED ( 600000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - sample_i[0] ( PIN sample_i[0] ) ;
    - clk ( PIN clk ) ( u_port.phase_valid CLK ) ;
    - cfg_ack ( PIN cfg_ack ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port.phase_valid SCD ) ;
END NETS
END DESIGN
