VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 19.2 BY 19.2 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.0000 9.6000 0.1920 9.6240 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 19.0080 7.2000 19.2000 7.2240 ;
    END
  END data_out
  PIN req
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.8000 19.0080 4.8240 19.2000 ;
    END
  END req
  PIN ack
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.4000 0.3000 14.4240 0.4920 ;
    END
  END ack
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.0000 2.0000 19.2000 2.2880 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0.0000 4.0000 19.2000 4.2880 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
    LAYER M2 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
    LAYER M3 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
    LAYER M4 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
      RECT 14.1600 0.0000 14.6640 0.8000 ;
    LAYER M5 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
      RECT 14.1600 0.0000 14.6640 0.8000 ;
    LAYER M6 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
      RECT 14.1600 0.0000 14.6640 0.8000 ;
    LAYER M7 ;
      RECT 1.0000 1.0000 18.2000 18.2000 ;
  END
END block
END LIBRARY
