VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO fma_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN fma_lane 0 0 ;
  SIZE 20.000 BY 20.016 ;
  PIN fill_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.000 0.070 10.032 ;
    END
  END fill_in_data[0]
  PIN fill_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 19.930 10.000 20.000 10.032 ;
    END
  END fill_out_data[0]
  PIN in_a[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.004 0.000 2.028 0.200 ;
    END
  END in_a[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.540 3.000 19.460 3.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.540 2.616 19.460 2.904 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20.000 20.016 ;
    LAYER M2 ;
      RECT 0 0 20.000 20.016 ;
    LAYER M3 ;
      RECT 0 0 20.000 20.016 ;
    LAYER M4 ;
      RECT 0 0 20.000 20.016 ;
    LAYER M5 ;
      RECT 0 0.300 20.000 20.016 ;
    LAYER M6 ;
      RECT 0.300 0 19.700 20.016 ;
  END
END fma_lane
END LIBRARY
