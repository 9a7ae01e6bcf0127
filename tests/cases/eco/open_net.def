# The net between the two inverters has no wire
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 110000 10000 ) ;
COMPONENTS 2 ;
    - drive INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - load INVx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
NETS 1 ;
    - link ( drive Y ) ( load A ) ;
END NETS
END DESIGN
