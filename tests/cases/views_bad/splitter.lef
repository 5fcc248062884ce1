VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO splitter
  FOREIGN splitter 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
  PIN axi_arid[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  40.032 49.916 40.056 50 ;
    END
  END axi_arid[1]
  PIN axi_arready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  41.568 49.916 41.592 50 ;
    END
  END axi_arready
  PIN clk_fabric
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.016 0 50.04 0.084 ;
    END
  END clk_fabric
  PIN clk_panel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.4 0 50.424 0.084 ;
    END
  END clk_panel
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  50.784 0 50.808 0.084 ;
    END
  END clk_ring
  PIN panel_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  60.048 0 60.072 0.084 ;
    END
  END panel_valid
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.168 0 51.192 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  51.552 0 51.576 0.084 ;
    END
  END ring_in_data[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 4.784 2.151 5.328 47.849 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 9.288 2.151 9.832 47.849 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 100 50 ;
    LAYER M2 ;
     RECT  0 0 100 50 ;
    LAYER M3 ;
     RECT  0 0 100 50 ;
    LAYER M4 ;
     RECT  0 0 100 50 ;
    LAYER M5 ;
     RECT  0 0 100 50 ;
    LAYER M6 ;
     RECT  0 0 100 50 ;
    LAYER M7 ;
     RECT 0.000 2.151 4.752 47.849 ;
     RECT 5.360 2.151 9.256 47.849 ;
     RECT 9.864 2.151 100.000 47.849 ;
     RECT 0.000 0.000 100.000 2.119 ;
     RECT 0.000 47.881 100.000 50.000 ;
  END
END splitter
END LIBRARY
