# Test input of make check-abstract, written for this project (flow/lib/abstract_check.py).
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5 0.5 5.024 ;
    END
  END a
  OBS
    LAYER M2 ;
     RECT  0 0.2 20 10 ;
    LAYER M4 ;
     RECT  0 0.2 20 10 ;
  END
END blk
END LIBRARY
