VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO ha_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN ha_slice 0 0 ;
  SIZE 66.37 BY 172.26 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 66.274 85.058 66.37 85.082 ;
    END
  END clk_core
  PIN mesh_rx_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 66.274 150.002 66.37 150.026 ;
    END
  END mesh_rx_req_valid
  PIN d2d_rx_req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 66.274 20.006 66.37 20.030 ;
    END
  END d2d_rx_req_valid
END ha_slice

END LIBRARY
