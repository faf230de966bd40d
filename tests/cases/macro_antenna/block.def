VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;
COMPONENTS 7 ;
    - u_macro case_macro + FIXED ( 0 50000 ) N ;
    - u_drive sg13g2_buf_1 + PLACED ( 300000 40000 ) N ;
    - u_near sg13g2_buf_1 + PLACED ( 20000 40000 ) N ;
    - u_diode sg13g2_antennanp + PLACED ( 12000 44000 ) N ;
    - u_gate sg13g2_buf_1 + PLACED ( 300000 10000 ) N ;
    - u_far_diode sg13g2_antennanp + PLACED ( 100000 10000 ) N ;
    - u_near_diode sg13g2_antennanp + PLACED ( 302000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - p_far + NET port_far + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 399640 15000 ) N ;
    - p_guarded + NET port_guarded + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 399640 15000 ) N ;
END PINS
NETS 5 ;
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
    - port_far ( PIN p_far ) ( u_gate A ) ( u_far_diode A ) + USE SIGNAL
      + ROUTED Metal1 ( 300130 11000 ) Via1_YY
      NEW Metal2 ( 300130 11000 ) ( * 15000 ) Via2_YX
      NEW Metal3 ( 300130 15000 ) ( 399640 * )
      NEW Metal3 ( 202130 15000 ) ( 300130 * ) Via3_XY
      NEW Metal4 ( 202130 15000 ) ( 200130 * ) Via3_XY
      NEW Metal3 ( 200130 15000 ) ( 100130 * ) Via2_YX
      NEW Metal2 ( 100130 15000 ) ( * 11000 ) Via1_YY ;
    - port_guarded ( PIN p_guarded ) ( u_gate A ) ( u_near_diode A ) + USE SIGNAL
      + ROUTED Metal1 ( 300130 11000 ) Via1_YY
      NEW Metal2 ( 300130 11000 ) ( 302130 * ) Via1_YY
      NEW Metal2 ( 300130 11000 ) ( * 15000 ) Via2_YX
      NEW Metal3 ( 300130 15000 ) ( 399640 * ) ;
END NETS
END DESIGN
