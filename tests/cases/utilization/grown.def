VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tme ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 coresite 0 0 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_1 coresite 0 1000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_2 coresite 0 2000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_3 coresite 0 3000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_4 coresite 0 4000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_5 coresite 0 5000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_6 coresite 0 6000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_7 coresite 0 7000 FS DO 20 BY 1 STEP 1000 0 ;
ROW ROW_8 coresite 0 8000 N DO 20 BY 1 STEP 1000 0 ;
ROW ROW_9 coresite 0 9000 FS DO 20 BY 1 STEP 1000 0 ;
COMPONENTS 10 ;
    - u_logic LOGIC + PLACED ( 0 0 ) N ;
    - _101_ MUX + PLACED ( 0 2000 ) N ;
    - _102_ INV + PLACED ( 2000 2000 ) N ;
    - _103_ INV + PLACED ( 3000 2000 ) N ;
    - u_bank0.u_entry_ram.observe\[0\]$_DFF_P_ SDF + PLACED ( 4000 2000 ) N ;
    - _104_ INV + PLACED ( 8000 2000 ) N ;
    - _105_ INV + PLACED ( 9000 2000 ) N ;
    - u_memory_bist.state\[0\]$_DFF_P_ SDF + PLACED ( 10000 2000 ) N ;
    - _106_ SDF + PLACED ( 14000 2000 ) N ;
    - u_tap TAP + FIXED ( 19000 9000 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 8 ;
    - u_bank0.u_entry_ram.collar_read_data\[0\] ( _101_ Y ) ( u_logic A ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( _102_ A ) ( _105_ A ) + USE SIGNAL ;
    - _201_ ( _102_ Y ) ( _101_ S ) + USE SIGNAL ;
    - _202_ ( _103_ Y ) ( _101_ A ) ( u_logic A ) + USE SIGNAL ;
    - _203_ ( _104_ Y ) ( u_bank0.u_entry_ram.observe\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _204_ ( _105_ Y ) ( u_bank0.u_entry_ram.observe\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _205_ ( u_logic Y ) ( _103_ A ) ( _104_ A ) ( u_memory_bist.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - u_bank0.u_entry_ram.observe\[0\] ( u_bank0.u_entry_ram.observe\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
