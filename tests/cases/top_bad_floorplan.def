VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sav_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 531000 410000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 9833 BY 1 STEP 54 0 ;
ROW ROW_1517 asap7sc7p5t 0 409590 FS DO 9833 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
- g_lane_0 sav_lane + FIXED ( 55000 246320 ) N ;
- g_lane_1 sav_lane + FIXED ( 198036 246320 ) N ;
- g_lane_2 sav_lane + FIXED ( 309072 246320 ) N ;
- g_lane_3 sav_lane + FIXED ( 428108 246320 ) N ;
- g_lane_4 sav_lane + FIXED ( 55000 15000 ) FS ;
- g_lane_5 sav_lane + FIXED ( 198036 15000 ) FS ;
- g_lane_6 sav_lane + FIXED ( 309072 15000 ) N ;
- g_lane_7 sav_lane + FIXED ( 428108 15000 ) FS ;
- u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 30024 1080 ) N ;
END COMPONENTS
PINS 3 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 20016 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 144 ) + PLACED ( 30024 0 ) N ;
- evt_ready + NET evt_ready + DIRECTION INPUT + USE SIGNAL
  + LAYER M8 ( -36 0 ) ( 36 144 ) + PLACED ( 60012 0 ) N ;
END PINS
BLOCKAGES 7 ;
- PLACEMENT RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M1 RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M2 RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M3 RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M4 RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M5 RECT ( 100000 370000 ) ( 140000 410000 ) ;
- LAYER M6 RECT ( 100000 370000 ) ( 140000 410000 ) ;
END BLOCKAGES
NETS 4 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_scan0 SI ) ;
- chain_0 ( u_scan0 QN ) ( g_lane_0 scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( g_lane_0 scan_out[0] ) ;
- evt_ready ( PIN evt_ready ) ;
END NETS
END DESIGN
