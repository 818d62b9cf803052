VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO small_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 40 BY 20 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 19.988 0 20.012 0.5 ;
    END
  END clk
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.988 0 10.012 0.5 ;
    END
  END in_data[0]
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 29.988 0 30.012 0.5 ;
    END
  END in_valid
  OBS
    LAYER M1 ;
      RECT 0 0.6 40 20 ;
  END
END small_block

END LIBRARY
