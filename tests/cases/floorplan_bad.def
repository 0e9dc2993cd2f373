# Placed-design excerpt with planted faults: a wheel bank turned to R180, the hard blockage centred
# on the core as in run r20, so a row crosses the keep-out's south edge, a cell in the keep-out, no M7
# obstruction, an M5 strap across the keep-out, an arm port on the east edge and no chains
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN timer_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 217026 167940 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 3939 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 2160 51300 FS DO 3939 BY 1 STEP 54 0 ;
ROW ROW_605 asap7sc7p5t 2160 165510 N DO 3939 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_crossbar/u_bank\[0\]/u_sram/u_macro fakeregfile_128x64 + FIXED ( 56160 2160 ) S ;
    - u_crossbar/u_bank\[1\]/u_sram/u_macro fakeregfile_128x64 + FIXED ( 73440 2160 ) N ;
    - u_scanner/_1234_ NAND2xp5_ASAP7_75t_L + PLACED ( 85000 58000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) FS ;
END COMPONENTS
PINS 3 ;
    - arm_valid + NET arm_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + PLACED ( 216876 100008 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 186780 167790 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 199788 167790 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 79742 51926 ) ( 94742 66926 ) ;
    - LAYER M1 RECT ( 79310 51279 ) ( 94310 66279 ) ;
    - LAYER M2 RECT ( 79310 51279 ) ( 94310 66279 ) ;
    - LAYER M3 RECT ( 79310 51279 ) ( 94310 66279 ) ;
    - LAYER M4 RECT ( 79310 51279 ) ( 94310 66279 ) ;
    - LAYER M5 RECT ( 79310 51279 ) ( 94310 66279 ) ;
    - LAYER M6 RECT ( 79310 51279 ) ( 94310 66279 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 86000 2160 ) ( 86000 165780 ) ;
END SPECIALNETS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
