VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO oatmeal_chip
  FOREIGN oatmeal_chip 0 0 ;
  CLASS BLOCK ;
  SIZE 4086 BY 1956.06 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 734 140 804 ;
    END
  END clk_core
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  70 1000 140 1070 ;
    END
  END rst_n
  PIN ring_sdo
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  3946 1366 4016 1436 ;
    END
  END ring_sdo
  PIN VDD
    DIRECTION INPUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INPUT ;
    USE GROUND ;
  END VSS
END oatmeal_chip

END LIBRARY
