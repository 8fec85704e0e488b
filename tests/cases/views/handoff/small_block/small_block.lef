VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN small_block 0 0 ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 5.388 0 5.412 0.5 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.188 0 1.212 0.5 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.388 0 2.412 0.5 ;
    END
  END din[1]
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.388 0 8.412 0.5 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 1.5 10.8 1.788 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 3.5 10.8 3.788 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M2 ;
      RECT 0 0 10.8 5.4 ;
    LAYER M5 ;
      RECT 0 1.0 10.8 5.4 ;
  END
END small_block

END LIBRARY
