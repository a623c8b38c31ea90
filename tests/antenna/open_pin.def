VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN antenna_probe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 15120 ) ;
ROW row_0 CoreSite 0 3780 N DO 84 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
 - buffer sg13g2_buf_1 + PLACED ( 19200 3780 ) N ;
END COMPONENTS
PINS 3 ;
 - wired_in + NET wired_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 7560 ) N ;
 - open_in + NET open_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 10080 ) N ;
 - wired_out + NET wired_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 39920 7560 ) N ;
END PINS
NETS 3 ;
 - wired_in ( PIN wired_in ) ( buffer A ) + USE SIGNAL ;
 - open_in ( PIN open_in ) + USE SIGNAL ;
 - wired_out ( PIN wired_out ) ( buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
