VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO fakeram7_64x256
  CLASS BLOCK ;
  SIZE 33.25 BY 46.8 ;
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END rd_out[1]
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END wd_in[0]
END fakeram7_64x256

END LIBRARY
