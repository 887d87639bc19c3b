VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72000 36000 ) ;
TRACKS X 480 DO 149 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 85 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 85 STEP 420 LAYER Metal4 ;
TRACKS Y 420 DO 85 STEP 420 LAYER Metal5 ;
GCELLGRID X 0 DO 10 STEP 7200 ;
GCELLGRID Y 0 DO 5 STEP 7200 ;
COMPONENTS 3 ;
    - u_block small_block + FIXED ( 7200 0 ) N ;
    - u_driver sg13g2_buf_1 + PLACED ( 2400 30240 ) N ;
    - u_load sg13g2_buf_1 + PLACED ( 60000 30240 ) N ;
END COMPONENTS
NETS 2 ;
    - near ( u_driver X ) ( u_load A ) + USE SIGNAL
      + ROUTED Metal3 ( 2880 31080 ) ( 60480 * )
      NEW Metal2 ( 2880 31080 ) ( * 33600 ) ;
    - far ( u_block out ) ( u_load B ) + USE SIGNAL
      + ROUTED Metal4 ( 20160 28800 ) ( * 32760 )
      NEW Metal9 ( 20160 32760 ) ( 60000 * ) ;
END NETS
END DESIGN
