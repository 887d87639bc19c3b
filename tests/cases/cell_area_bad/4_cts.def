VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400320 90720 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 834 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 0 75600 FS DO 834 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 0 79380 N DO 834 BY 1 STEP 480 0 ;

COMPONENTS 12 ;
    - u_core.state_reg$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 60000 75600 ) FS ;
    - _101_ sg13g2_nand2_1 + PLACED ( 80160 75600 ) FS ;
    - _102_ sg13g2_inv_1 + PLACED ( 90240 75600 ) FS ;
    - spare_north_0_inv_0 sg13g2_inv_2 + PLACED ( 200160 79380 ) N ;
    - u_slice0 merge_slice + FIXED ( 20160 11340 ) N ;
    - u_slice1 merge_slice + FIXED ( 220320 11340 ) N ;
    - tie_1__103_ sg13g2_tiehi + PLACED ( 80640 79380 ) N ;
    - port_ch0_ready sg13g2_buf_1 + SOURCE TIMING + PLACED ( 100320 3780 ) N ;
    - antenna_0 sg13g2_antennanp + PLACED ( 100320 7560 ) FS ;
    - rebuffer1 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 120000 75600 ) FS ;
    - rebuffer2 sg13g2_buf_99 + SOURCE TIMING + PLACED ( 130080 75600 ) FS ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 200160 75600 ) FS ;
END COMPONENTS

END DESIGN
