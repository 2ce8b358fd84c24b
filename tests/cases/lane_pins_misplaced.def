VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sav_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 103248 162000 ) ;
PINS 4 ;
    - desc_ready + NET desc_ready + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 1089 0 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 192 ) + PLACED ( 1260 5000 ) N ;
    - desc_data[0] + NET desc_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 1485 0 ) N ;
    - desc_data[1] + NET desc_data[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 0 ) ( 9 144 ) + PLACED ( 1485 0 ) N ;
END PINS
NETS 4 ;
    - desc_ready ( PIN desc_ready ) + USE SIGNAL ;
    - desc_valid ( PIN desc_valid ) + USE SIGNAL ;
    - desc_data[0] ( PIN desc_data[0] ) + USE SIGNAL ;
    - desc_data[1] ( PIN desc_data[1] ) + USE SIGNAL ;
END NETS
END DESIGN
