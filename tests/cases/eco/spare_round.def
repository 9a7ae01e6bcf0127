# A driver, a load, one spare inverter with its tie cell and a filler on three rows, for whole ECO rounds
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_round ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 1620 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - drive INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
    - spare_c01_inv0 INVx1_ASAP7_75t_R + PLACED ( 4050 1620 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 4320 1620 ) FS ;
    - spare_c01_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 4536 1620 ) FS ;
END COMPONENTS
NETS 2 ;
    - link ( drive Y ) ( load A ) ;
    - spare_c01_tie0_out ( spare_c01_tie0 L ) ( spare_c01_inv0 A ) ;
END NETS
END DESIGN
