MACRO mlse_tile
  CLASS BLOCK ;
  SIZE 72.198 BY 105.57 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 2.832 -0.009 2.952 2.295 ;
        RECT 2.832 2.295 2.952 7.695 ;
      LAYER M1 ;
        RECT 0 5.391 0.018 5.409 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 8.232 -0.009 8.352 2.295 ;
        RECT 8.232 2.295 8.352 7.695 ;
      LAYER M1 ;
        RECT 0 5.121 0.018 5.139 ;
    END
  END VSS
END mlse_tile
