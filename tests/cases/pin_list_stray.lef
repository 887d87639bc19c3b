VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO merge_top
  FOREIGN merge_top 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN host_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.00 49.28 20.20 50 ;
    END
  END host_in_data[0]
  PIN host_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.40 49.28 22.60 50 ;
    END
  END host_in_data[1]
  PIN host_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  27.20 49.28 27.40 50 ;
    END
  END host_in_data[3]
  PIN debug_probe
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  60.1 49.28 60.3 50 ;
    END
  END debug_probe
  PIN ch0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.1 10 30.3 10.72 ;
    END
  END ch0_ready
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.1 0 40.3 0.72 ;
    END
  END scan_en
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 40 78 50 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 50 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 40 ;
     RECT  0 40 70 50 ;
     RECT  78 40 80 50 ;
     RECT  88 40 100 50 ;
  END
END merge_top
END LIBRARY
