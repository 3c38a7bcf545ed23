VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rlt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3322560 2559060 ) ;
ROW ROW_204_2 CoreSite 2449920 774900 N DO 1808 BY 1 STEP 480 0 ;
ROW ROW_279_2 CoreSite 2449920 1058400 FS DO 1808 BY 1 STEP 480 0 ;
ROW ROW_354_2 CoreSite 2449920 1341900 N DO 1808 BY 1 STEP 480 0 ;
ROW ROW_429_2 CoreSite 2449920 1625400 FS DO 1808 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - wire9093 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1625400 ) FS ;
    - wire9094 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1341900 ) N ;
    - wire9095 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 1058400 ) S ;
    - wire9096 sg13g2_buf_8 + SOURCE TIMING + PLACED ( 2449920 774900 ) N ;
END COMPONENTS
NETS 3 ;
    - net9090 ( wire9093 A ) ( wire9094 X ) + USE SIGNAL ;
    - net9091 ( wire9094 A ) ( wire9095 X ) + USE SIGNAL ;
    - net9092 ( wire9095 A ) ( wire9096 X ) + USE SIGNAL ;
END NETS
END DESIGN
