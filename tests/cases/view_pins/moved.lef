VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.000 0.768 1.024 ;
    END
  END data[0]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 2.064 0.768 2.096 ;
    END
  END ready
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END block
END LIBRARY
