VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1250400 1228500 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 2605 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 2605 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 925590 ) FS ;
    - u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 614250 ) N ;
    - u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 111570 ) N ;
    - u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20000 422910 ) FS ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 900000 3780 ) N ;
    - buried_flop sg13g2_sdfrbpq_1 + PLACED ( 100000 1000000 ) N ;
END COMPONENTS
PINS 4 ;
    - disp_valid + NET disp_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 720 ) + PLACED ( 600000 0 ) N ;
    - flash_ready + NET flash_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER TopMetal1 ( -820 -720 ) ( 820 0 ) + PLACED ( 700000 1228500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -720 ) ( 100 0 ) + PLACED ( 800000 1228500 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -720 ) ( 100 0 ) + PLACED ( 801000 1228500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 1100000 ) ( 200000 1100000 ) + USE POWER ;
    - VSS + ROUTED TopMetal2 12000 + SHAPE STRIPE ( 0 1115000 ) ( 200000 1115000 ) + USE GROUND ;
END SPECIALNETS
NETS 4 ;
    - disp_valid ( PIN disp_valid ) ( first_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first_flop SCD ) + USE SIGNAL ;
    - flash_ready ( PIN flash_ready ) ( first_flop Q ) ( buried_flop D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( buried_flop Q ) + USE SIGNAL ;
END NETS
END DESIGN
