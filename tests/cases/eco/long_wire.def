# A 100 um wire on M2 from one inverter into the input of another, over the antenna rule that the test sets
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 10000 ) ;
COMPONENTS 2 ;
    - drive INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 101000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( drive Y ) ( load A )
      + ROUTED M1 ( 1135 1215 ) VIA12 ( 101027 * ) VIA12 ;
END NETS
END DESIGN
