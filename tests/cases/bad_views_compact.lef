# Compact views of the release's size and east pins
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ldpc_decoder_compact
  FOREIGN ldpc_decoder 0 0 ;
  CLASS BLOCK ;
  SIZE 195.48 BY 293.22 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.448 0 2.472 0.084 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 156.528 0.084 156.552 ;
    END
  END in_valid
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.396 100.56 195.48 100.584 ;
    END
  END out_valid
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  195.396 138.864 195.48 138.888 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  7.48 1.071 9.08 292.149 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.28 1.071 5.88 292.149 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M2 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M3 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M4 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M5 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M6 ;
     RECT  0 0 195.48 293.22 ;
    LAYER M7 ;
     RECT  0 0 195.48 293.22 ;
  END
END ldpc_decoder_compact
END LIBRARY
