VERSION 5.8 ;
DESIGN vt_cases ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_c INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_d INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - clkbuf_0 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 2 ;
    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0 Y ) ( u_d A ) + USE CLOCK ;
END NETS
END DESIGN
