VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sav_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99036 157680 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1834 BY 1 STEP 54 0 ;
ROW ROW_583 asap7sc7p5t 0 157410 FS DO 1834 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- u_iid0 fakeram_256x64 + FIXED ( 0 31680 ) FN ;
- u_iid1 fakeram_256x64 + FIXED ( 0 73680 ) N ;
- u_prefix0 fakeram_256x64 + FIXED ( 0 115680 ) FN ;
- u_iid2 fakeram_256x64 + FIXED ( 82316 31680 ) N ;
- u_iid3 fakeram_256x64 + FIXED ( 82316 73680 ) N ;
- u_prefix1 fakeram_256x64 + FIXED ( 82316 115680 ) N ;
- u_meta fakeram_256x64 + FIXED ( 41158 115700 ) W ;
- u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
- u_buf1 BUFx2_ASAP7_75t_R + PLACED ( 40014 1080 ) N ;
END COMPONENTS
PINS 3 ;
- desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 20016 0 ) N ;
- vrd_valid + NET vrd_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 72 ) + PLACED ( 50004 157680 ) S ;
- evt_ready + NET evt_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -36 0 ) ( 36 144 ) + PLACED ( 60012 0 ) N ;
END PINS
NETS 3 ;
- desc_valid ( PIN desc_valid ) ( u_buf0 A ) ;
- vrd_valid ( PIN vrd_valid ) ( u_buf1 Y ) ;
- evt_ready ( PIN evt_ready ) ;
END NETS
END DESIGN
