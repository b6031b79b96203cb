VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rze
  FOREIGN rze 0 0 ;
  CLASS BLOCK ;
  SIZE 285.336 BY 111.24 ;
  PIN ring_in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  48.960 0 48.984 0.084 ;
    END
  END ring_in_data[0]
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  61.248 0 61.272 0.084 ;
    END
  END ring_in_valid
  PIN ring_out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  64.320 0 64.344 0.084 ;
    END
  END ring_out_data[0]
  PIN ring_out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  76.608 0 76.632 0.084 ;
    END
  END ring_out_valid
  PIN clk_ring
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  79.680 0 79.704 0.084 ;
    END
  END clk_ring
  PIN rst_ring_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  81.216 0 81.240 0.084 ;
    END
  END rst_ring_n
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  87.360 0 87.384 0.084 ;
    END
  END in_valid
  PIN in_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  88.896 0 88.920 0.084 ;
    END
  END in_ready
  PIN in_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  90.432 0 90.456 0.084 ;
    END
  END in_data[0]
  PIN in_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  92.448 0 92.472 0.084 ;
    END
  END in_data[1]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  142.656 0 142.680 0.084 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  144.192 0 144.216 0.084 ;
    END
  END rst_core_n
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  150.336 0 150.360 0.084 ;
    END
  END out_valid
  PIN out_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  151.872 0 151.896 0.084 ;
    END
  END out_ready
  PIN out_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  153.408 0 153.432 0.084 ;
    END
  END out_data[0]
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  205.632 0 205.656 0.084 ;
    END
  END test_mode
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  207.168 0 207.192 0.084 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.704 0 208.728 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  233.280 0 233.304 0.084 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.08 1.611 5.68 110.169 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.28 1.611 3.88 110.169 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M2 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M3 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M4 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M5 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M6 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M7 ;
      RECT 0 0 285.336 111.24 ;
    LAYER M8 ;
      RECT 0 0 285.336 111.24 ;
  END
END rze
END LIBRARY
