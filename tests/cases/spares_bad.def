VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN merge_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1178880 1130220 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 2456 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 7560 FS DO 2456 BY 1 STEP 480 0 ;
COMPONENTS 17 ;
    - first_flop sg13g2_sdfrbpq_1 + PLACED ( 880000 3780 ) N ;
    - far_flop sg13g2_sdfrbpq_1 + PLACED ( 100000 1000000 ) N ;
    - spare_column_0_sdfrbpq_1_0 sg13g2_sdfrbpq_1 + FIXED ( 900000 3780 ) N ;
    - spare_column_0_mux2_1_0 sg13g2_mux2_2 + FIXED ( 916800 3780 ) N ;
    - spare_column_0_xor2_1_0 sg13g2_xor2_1 + FIXED ( 921600 3780 ) N ;
    - spare_column_0_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 900000 7560 ) FS ;
    - spare_column_0_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 902400 7560 ) FS ;
    - spare_column_0_nand2_1_0 sg13g2_nand2_1 + FIXED ( 904800 7560 ) FS ;
    - spare_column_0_nand2_1_1 sg13g2_nand2_1 + PLACED ( 906720 7560 ) FS ;
    - spare_column_0_nor2_1_0 sg13g2_nor2_1 + FIXED ( 908640 7560 ) FS ;
    - spare_column_0_nor2_1_1 sg13g2_nor2_1 + FIXED ( 910560 7560 ) FS ;
    - spare_column_0_inv_2_0 sg13g2_inv_2 + FIXED ( 912480 7560 ) FS ;
    - spare_column_0_inv_2_1 sg13g2_inv_2 + FIXED ( 914400 7560 ) FS ;
    - spare_column_0_tielo_0 sg13g2_tielo + FIXED ( 916320 7560 ) FS ;
    - spare_column_0_tielo_1 sg13g2_tielo + FIXED ( 918240 7560 ) FS ;
    - spare_column_0_tielo_2 sg13g2_tielo + FIXED ( 920160 7560 ) FS ;
    - spare_column_0_tiehi_0 sg13g2_tiehi + FIXED ( 922080 7560 ) FS ;
END COMPONENTS
NETS 7 ;
    - spare_column_0_low_0 ( spare_column_0_tielo_0 L_LO ) ( spare_column_0_sdfrbpq_1_0 D ) ( spare_column_0_sdfrbpq_1_0 CLK )
      ( spare_column_0_mux2_1_0 A0 ) ( spare_column_0_mux2_1_0 A1 )
      ( spare_column_0_mux2_1_0 S ) ( spare_column_0_xor2_1_0 A ) ( spare_column_0_xor2_1_0 B ) + USE SIGNAL ;
    - spare_column_0_low_1 ( spare_column_0_tielo_1 L_LO ) ( spare_column_0_a21oi_1_0 A1 ) ( spare_column_0_a21oi_1_0 A2 )
      ( spare_column_0_a21oi_1_0 B1 ) ( spare_column_0_o21ai_1_0 A1 ) ( spare_column_0_o21ai_1_0 A2 )
      ( spare_column_0_o21ai_1_0 B1 ) ( spare_column_0_nand2_1_0 A ) ( spare_column_0_nand2_1_0 B ) + USE SIGNAL ;
    - spare_column_0_low_2 ( spare_column_0_tielo_2 L_LO ) ( spare_column_0_nand2_1_1 A ) ( spare_column_0_nand2_1_1 B )
      ( spare_column_0_nor2_1_0 A ) ( spare_column_0_nor2_1_0 B ) ( spare_column_0_nor2_1_1 A ) ( spare_column_0_nor2_1_1 B )
      ( spare_column_0_inv_2_0 A ) + USE SIGNAL ;
    - spare_column_0_high_0 ( spare_column_0_tiehi_0 L_HI ) ( spare_column_0_sdfrbpq_1_0 RESET_B ) + USE SIGNAL ;
    - first_flop_scan ( first_flop Q ) ( spare_column_0_sdfrbpq_1_0 SCD ) + USE SIGNAL ;
    - scan_enable ( first_flop SCE ) ( spare_column_0_sdfrbpq_1_0 SCE ) + USE SIGNAL ;
    - spare_fix ( spare_column_0_nor2_1_1 Y ) ( far_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
