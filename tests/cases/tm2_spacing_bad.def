VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_spacing_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 600000 ) ;
SPECIALNETS 2 ;
- VDD
  + RECT TopMetal2 ( 0 0 ) ( 100000 10000 )
  + RECT TopMetal2 ( 0 100000 ) ( 100000 110000 )
  + RECT TopMetal2 ( 0 200000 ) ( 100000 204000 )
  + RECT TopMetal2 ( 0 300000 ) ( 40000 310000 )
  + RECT TopMetal2 ( 0 400000 ) ( 200000 410000 )
  + RECT TopMetal2 ( 0 500000 ) ( 100000 510000 )
  + RECT TopMetal2 ( 300000 0 ) ( 324000 10000 )
  + RECT TopMetal2 ( 300000 10000 ) ( 310000 110000 )
  + RECT TopMetal2 ( 314000 10000 ) ( 324000 110000 )
  + USE POWER ;
- VSS
  + RECT TopMetal2 ( 0 14000 ) ( 100000 24000 )
  + RECT TopMetal2 ( 0 114500 ) ( 100000 118500 )
  + RECT TopMetal2 ( 0 207000 ) ( 100000 211000 )
  + RECT TopMetal2 ( 0 314000 ) ( 40000 324000 )
  + RECT TopMetal2 ( 0 415000 ) ( 200000 425000 )
  + RECT TopMetal2 ( 70000 514000 ) ( 170000 524000 )
  + USE GROUND ;
END SPECIALNETS
END DESIGN
