VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 4 ;
    - u_macro case_macro + FIXED ( 0 50000 ) N ;
    - u_drive sg13g2_buf_1 + PLACED ( 300000 40000 ) N ;
    - u_near sg13g2_buf_1 + PLACED ( 20000 40000 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 12000 44000 ) N ;
END COMPONENTS
NETS 3 ;
    - far ( u_macro A ) ( u_drive X ) + USE SIGNAL
      + ROUTED Metal2 ( 10130 50130 ) ( * 45000 ) Via2_YX
      NEW Metal3 ( 10130 45000 ) ( 200130 * ) Via3_XY
      NEW Metal4 ( 200130 45000 ) ( 202130 * ) Via3_XY
      NEW Metal3 ( 202130 45000 ) ( 300130 * ) Via2_YX
      NEW Metal2 ( 300130 45000 ) ( * 41000 ) Via1_YY
      NEW Metal1 ( 300130 41000 ) ( 300500 * ) ;
    - guarded ( u_macro A ) ( u_drive X ) ( u_diode A ) + USE SIGNAL
      + ROUTED Metal2 ( 10130 50130 ) ( * 45000 ) Via2_YX
      NEW Metal2 ( 12130 45000 ) Via1_YY
      NEW Metal2 ( 10130 45000 ) ( 12130 * )
      NEW Metal3 ( 10130 45000 ) ( 200130 * ) Via3_XY
      NEW Metal4 ( 200130 45000 ) ( 202130 * ) Via3_XY
      NEW Metal3 ( 202130 45000 ) ( 300130 * ) Via2_YX
      NEW Metal2 ( 300130 45000 ) ( * 41000 ) Via1_YY
      NEW Metal1 ( 300130 41000 ) ( 300500 * ) ;
    - near ( u_near X ) + USE SIGNAL
      + ROUTED Metal1 ( 20130 41000 ) ( 20500 * ) ;
END NETS
END DESIGN
