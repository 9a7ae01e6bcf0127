VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30240 21600 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 520 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 520 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - u_inverter INVx1_ASAP7_75t_R + PLACED ( 8640 1350 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_flop CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_flop D ) ( u_flop SI ) + USE SIGNAL ;
    - q ( u_flop QN ) ( u_inverter A ) ( PIN q ) + USE SIGNAL ;
END NETS
END DESIGN
