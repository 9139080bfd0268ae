# Bad case for the abstract in scripts/check_m7_tracks. Reserved tracks lie at
# x = 0.016 + 0.192 k and must be cleared by 0.048 um, and the M7 obstruction
# must cover every band between them. Four faults: the pin over the track at
# 1.552, the obstruction from 0.256 to 0.544 over the track at 0.4, the one
# from 0.832 to 0.928 without the wire's design-rule width, and no obstruction
# from 1.024 to 1.120.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ackee_dir
  FOREIGN ackee_dir 0 0 ;
  CLASS BLOCK ;
  SIZE 2 BY 2 ;
  PIN dram_bus
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  1.536 1.916 1.568 2 ;
    END
  END dram_bus
  OBS
    LAYER M6 ;
      RECT  0 0 2 2 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT  0.064 0 0.16 2 ;
      RECT  0.256 0 0.544 2 ;
      RECT  0.64 0 0.736 2 ;
      RECT  1.216 0 1.312 2 ;
      RECT  1.408 0 1.504 2 ;
      RECT  1.6 0 1.696 2 ;
      RECT  1.792 0 1.888 2 ;
      RECT  1.984 0 2 2 ;
    LAYER M7 ;
      RECT  0.832 0 0.928 2 ;
  END
END ackee_dir

END LIBRARY
