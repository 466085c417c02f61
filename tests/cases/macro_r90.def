VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158220 219780 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2850 BY 1 STEP 54 0 ;
ROW ROW_797 asap7sc7p5t 2160 217350 FS DO 2850 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - macro_0 fakeram7_2048x39 + FIXED ( 106380 26460 ) W ;
    - macro_1 fakeram7_256x32 + FIXED ( 66150 126090 ) N ;
    - macro_2 fakeram7_256x32 + FIXED ( 66150 51840 ) N ;
    - macro_3 fakeram_256x64 + FIXED ( 21006 165240 ) FN ;
    - macro_4 fakeram_256x64 + FIXED ( 21006 123120 ) FN ;
    - macro_5 fakeram_256x64 + FIXED ( 21006 54540 ) FN ;
    - macro_6 fakeram_256x64 + FIXED ( 21006 12420 ) FN ;
    - macro_7 fakeram_256x64 + FIXED ( 66150 168210 ) N ;
    - macro_8 fakeram_256x64 + FIXED ( 66150 9720 ) N ;
    - macro_9 fakeregfile_128x64 + FIXED ( 130734 173880 ) FN ;
    - macro_10 fakeregfile_128x64 + FIXED ( 130734 120150 ) FN ;
    - macro_11 fakeregfile_128x64 + FIXED ( 130734 66150 ) FN ;
    - macro_12 fakeregfile_128x64 + FIXED ( 130734 12420 ) FN ;
    - macro_13 fakeregfile_64x64 + FIXED ( 53784 95850 ) N ;
END COMPONENTS
END DESIGN
