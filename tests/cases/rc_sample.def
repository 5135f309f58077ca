VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rc_sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
PINS 6 ;
    - low_a_in + NET low_a + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 10000 60000 ) N ;
    - low_a_out + NET low_a + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 110000 60000 ) N ;
    - low_b_in + NET low_b + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 10000 60480 ) N ;
    - low_b_out + NET low_b + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -70 0 ) ( 70 140 ) + PLACED ( 110000 60480 ) N ;
    - top_in + NET top + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 10000 20000 ) N ;
    - top_out + NET top + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met5 ( -800 0 ) ( 800 1600 ) + PLACED ( 110000 20000 ) N ;
END PINS
NETS 3 ;
    - low_a ( PIN low_a_in ) ( PIN low_a_out ) + USE SIGNAL
      + ROUTED met2 ( 10000 60070 ) ( 110000 * ) ;
    - low_b ( PIN low_b_in ) ( PIN low_b_out ) + USE SIGNAL
      + ROUTED met2 ( 10000 60550 ) ( 110000 * ) ;
    - top ( PIN top_in ) ( PIN top_out ) + USE SIGNAL
      + ROUTED met5 ( 10000 20800 ) ( 110000 * ) ;
END NETS
END DESIGN
