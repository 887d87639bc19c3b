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
  PIN host_in_data[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  24.80 49.28 25.00 50 ;
    END
  END host_in_data[2]
  PIN host_in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  27.20 49.28 27.40 50 ;
    END
  END host_in_data[3]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  50.1 49.28 50.3 50 ;
    END
  END clk
  PIN ch0_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  30.1 0 30.3 0.72 ;
    END
  END ch0_ready
  PIN jtag_tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 30.1 0.72 30.3 ;
    END
  END jtag_tck
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 40 78 50 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER