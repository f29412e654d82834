VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO scrubbird
  FOREIGN scrubbird 0 0 ;
  CLASS BLOCK ;
  SIZE 257.472 BY 160.92 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  233.86 2.151 234.86 158.769 ;
        RECT  17.86 2.151 18.86 158.769 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  244.66 2.151 245.66 158.769 ;
        RECT  7.06 2.151 8.06 158.769 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  128.704 0 128.736 0.256 ;
    END
  END clk
  PIN det_out_flit[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  184.848 0 184.872 0.192 ;
    END
  END det_out_flit[0]
  PIN par_up_flit[219]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  139.456 160.664 139.488 160.92 ;
    END
  END par_up_flit[219]
  OBS
    LAYER M1 ;
     RECT  0 0 257.472 160.92 ;
    LAYER M7 ;
     RECT  0 0 257.472 160.92 ;
    LAYER M8 ;
     RECT  0 0 257.472 160.92 ;
    LAYER M9 ;
     RECT  0 0 257.472 160.92 ;
  END
END scrubbird

END LIBRARY
