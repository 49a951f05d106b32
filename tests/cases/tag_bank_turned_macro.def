# Tag bank floorplan with u_ram1 left at R0, its pins facing away from the
# spine, and a signal wire on M7, above the partition's top routing layer,
# for the floorplan check's failing cases. Written by hand.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tag_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 97254 70200 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1761 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 81810 68850 FS DO 266 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ram0.u_macro fakeregfile_128x64 + FIXED ( 1080 35520 ) FN ;
    - u_ram1.u_macro fakeregfile_128x64 + FIXED ( 24840 35520 ) N ;
    - u_ram2.u_macro fakeregfile_128x64 + FIXED ( 48600 35520 ) FN ;
    - u_ram3.u_macro fakeregfile_128x64 + FIXED ( 72360 35520 ) FN ;
END COMPONENTS
NETS 1 ;
    - stray_net
      + ROUTED M7 ( 50032 10000 ) ( 50032 20000 ) ;
END NETS
END DESIGN
