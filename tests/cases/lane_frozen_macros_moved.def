VERSION 5.8 ;
DESIGN sav_lane ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - u_iid0 fakeram_256x64 + FIXED ( 0 31680 ) FN ;
    - u_iid1 fakeram_256x64 + FIXED ( 0 73680 ) N ;
    - u_prefix0 fakeram_256x64 + FIXED ( 0 115680 ) FN ;
    - u_iid2 fakeram_256x64 + FIXED ( 82316 31688 ) N ;
    - u_iid3 fakeram_256x64 + FIXED ( 82316 73680 ) N ;
    - u_prefix1 fakeram_256x64 + FIXED ( 82316 115680 ) N ;
    - u_meta fakeram_256x64 + FIXED ( 41158 115700 ) W ;
END COMPONENTS
END DESIGN
