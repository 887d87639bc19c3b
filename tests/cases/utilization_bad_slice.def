VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 1300000 ) ;
ROW ROW_0 CoreSite 800000 3780 N DO 1000 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 1000000 ) N ;
    - u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 700000 ) FS ;
    - g_bank2.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 400000 ) N ;
    - g_bank3.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 0 100000 ) FS ;
    - u_fill.close_valid$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 800000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 820000 3780 ) N ;
END COMPONENTS
END DESIGN
