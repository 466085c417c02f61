VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 139320 179820 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2500 BY 1 STEP 54 0 ;
ROW ROW_649 asap7sc7p5t 2160 177390 FS DO 2500 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - macro_0 fakeram7_2048x39 + FIXED ( 2160 2160 ) N ;
    - macro_1 fakeram7_256x32 + FIXED ( 48600 89100 ) N ;
    - macro_2 fakeram7_256x32 + FIXED ( 48600 132570 ) N ;
    - macro_3 fakeram_256x64 + FIXED ( 26460 2160 ) N ;
    - macro_4 fakeram_256x64 + FIXED ( 26460 45630 ) N ;
    - macro_5 fakeram_256x64 + FIXED ( 26460 89100 ) N ;
    - macro_6 fakeram_256x64 + FIXED ( 26460 132570 ) N ;
    - macro_7 fakeram_256x64 + FIXED ( 48600 2160 ) N ;
    - macro_8 fakeram_256x64 + FIXED ( 48600 45630 ) N ;
    - macro_9 fakeregfile_128x64 + FIXED ( 70200 2160 ) N ;
    - macro_10 fakeregfile_128x64 + FIXED ( 70200 37260 ) N ;
    - macro_11 fakeregfile_128x64 + FIXED ( 70200 72360 ) N ;
    - macro_12 fakeregfile_128x64 + FIXED ( 70200 107460 ) N ;
    - macro_13 fakeregfile_64x64 + FIXED ( 70200 143100 ) N ;
END COMPONENTS
END DESIGN
