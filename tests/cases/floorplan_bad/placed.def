VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eq_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 30000 N DO 3000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_xform0.u_obs0.u_ram fakeram_256x128 + FIRM ( 20000 20000 ) W ;
    - u_xform0.u_obs1.u_ram fakeram_256x128 + FIRM ( 40000 20000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2160 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 5000 2160 ) N ;
    - flop_b SDFHx1_ASAP7_75t_L + PLACED ( 6000 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 200000 100000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 200000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -100 -100 ) ( 100 100 )
        + FIXED ( 100000 100000 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
END NETS
END DESIGN
