VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
# A macro of one input pin for the test of macro_pin_antennas.py: gate area
# 0.2 um2 and 5 um2 of its own Metal2, as the kit's SRAMs give theirs.
MACRO case_macro
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 50 ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 5 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
      ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT 10 0 10.26 0.26 ;
    END
  END A
END case_macro
END LIBRARY
