VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 2.160 0.084 2.184 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0.000 3.280 0.069 3.312 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 1.200 0.500 1.224 ;
    END
  END data_out
  PIN scan_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.200 0.084 4.224 ;
    END
  END scan_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  10.76 3.1 10.8 4.7 ;
        RECT  0 3.1 0.04 4.7 ;
      LAYER M1 ;
        RECT  0 2.691 0.018 2.709 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 0.5 0.04 2.1 ;
      LAYER M1 ;
        RECT  0 0.261 0.018 0.279 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M4 ;
     RECT  2.000 0.000 10.800 5.400 ;
     RECT  0.000 0.000 2.000 1.200 ;
     RECT  0.500 1.200 2.000 1.224 ;
     RECT  0.000 1.224 2.000 2.160 ;
     RECT  0.084 2.160 2.000 2.184 ;
     RECT  0.000 2.184 2.000 4.200 ;
     RECT  0.084 4.200 2.000 4.224 ;
     RECT  0.000 4.224 2.000 5.400 ;
    LAYER M6 ;
     RECT  0.000 0.000 10.800 3.280 ;
     RECT  0.069 3.280 10.800 3.312 ;
     RECT  0.000 3.312 10.800 5.400 ;
    LAYER M7 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M8 ;
     RECT  0 0 10.8 5.4 ;
    LAYER M9 ;
     RECT  0 0 10.8 5.4 ;
  END
END small
END LIBRARY
