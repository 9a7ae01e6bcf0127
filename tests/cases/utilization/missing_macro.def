VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 520 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 520 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1620 ) FS ;
    - u_memory fakeram_512x512 + FIXED ( 10000 5000 ) N ;
END COMPONENTS
NETS 1 ;
    - _001_ ( u_inverter Y ) ( u_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
