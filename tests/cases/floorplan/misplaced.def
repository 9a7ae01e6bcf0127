VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 131706 196560 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2399 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 195210 FS DO 2399 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_bank0.u_key_ram1.u_macro fakeram_256x128 + FIXED ( 113906 111480 ) N ;
    - u_bank0.u_key_ram0.u_macro fakeram_256x128 + FIXED ( 81094 111480 ) N ;
    - u_bank0.u_entry_ram.u_macro fakeram_256x128 + FIXED ( 48282 111480 ) N ;
    - u_bank0.u_meta_ram.u_macro fakeregfile_128x64 + FIXED ( 23830 111480 ) FN ;
    - u_bank1.u_key_ram1.u_macro fakeram_256x128 + FIXED ( 113906 1080 ) N ;
    - u_bank1.u_key_ram0.u_macro fakeram_256x128 + FIXED ( 90000 1080 ) N ;
    - u_bank1.u_entry_ram.u_macro fakeram_256x128 + FIXED ( 48282 1080 ) N ;
    - u_bank1.u_meta_ram.u_macro fakeregfile_128x64 + FIXED ( 23830 51480 ) N ;
    - result_valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 47500 120000 ) N ;
    - spare_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 100000 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -97209 ) ( 800 97209 )
        + FIXED ( 114280 98280 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -800 -97209 ) ( 800 97209 )
        + FIXED ( 92680 98280 ) N ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22092 196518 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44268 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45268 42 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( result_valid_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( result_valid_reg QN ) + USE SIGNAL ;
    - arr_valid ( PIN arr_valid ) ( result_valid_reg D ) + USE SIGNAL ;
END NETS
END DESIGN
