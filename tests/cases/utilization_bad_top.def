VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4900000 1400000 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 9500 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 1300000 N DO 9500 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_slice0 merge_slice + FIXED ( 20000 30000 ) N ;
    - u_slice1 merge_slice + FIXED ( 1278880 30000 ) N ;
    - u_slice2 merge_slice + FIXED ( 2477760 30000 ) N ;
    - u_slice3 merge_slice + FIXED ( 3676640 30000 ) N ;
    - u_hazard.entry_valid[0]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 2000000 1300000 ) N ;
    - port_ch0_ready sg13g2_buf_2 + PLACED ( 500000 3780 ) N ;
END COMPONENTS
END DESIGN
