VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN monrovia_eq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 840000 415000 ) ;
ROW ROW_0 asap7sc7p5t 0 100170 N DO 2000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 115054 100440 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 380000 380000 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 15000 205010 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
    - u_engine0 eq_engine + FIXED ( 15000 215000 ) N ;
    - u_engine1 eq_engine + FIXED ( 725000 215000 ) FN ;
    - u_engine2 eq_engine + FIXED ( 15000 0 ) FN ;
    - u_engine3 eq_engine + FIXED ( 725000 10000 ) S ;
    - u_prior0 fakeram7_2048x39 + FIXED ( 129000 215000 ) N ;
    - u_prior1 fakeram7_2048x39 + FIXED ( 160000 215000 ) N ;
    - u_prior3 fakeram7_2048x39 + FIXED ( 684670 215000 ) FN ;
    - u_prior4 fakeram7_2048x39 + FIXED ( 129000 20000 ) W ;
    - in_buffer_4 BUFx4_ASAP7_75t_L + PLACED ( 400000 380000 ) N ;
    - out_buffer_3 BUFx4_ASAP7_75t_L + PLACED ( 401000 380000 ) N ;
    - gate ICGx1_ASAP7_75t_R + PLACED ( 398000 380000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_L + PLACED ( 402000 380000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_L + PLACED ( 404000 380000 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_L + PLACED ( 406000 380000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_L + PLACED ( 408000 380000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_L + PLACED ( 410000 380000 ) N ;
    - tie TIEHIx1_ASAP7_75t_L + PLACED ( 412000 380000 ) N ;
    - stray_gate NAND2xp33_ASAP7_75t_L + PLACED ( 30000 205010 ) N ;
END COMPONENTS
PINS 21 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 419000 415000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 418000 415000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 417000 415000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 416000 415000 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -240 ) ( 12 0 )
        + PLACED ( 420000 415000 ) N ;
    - debug_out + NET debug_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 421000 415000 ) N ;
    - tone_tvalid + NET tone_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -240 -12 ) ( 0 12 )
        + PLACED ( 840000 207500 ) N ;
    - desc_valid + NET desc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 240 12 )
        + PLACED ( 0 207500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 400000 415000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 401000 415000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 402000 415000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 403000 415000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 404000 415000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 405000 415000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 406000 415000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 410000 415000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 411000 415000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 412000 415000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 413000 415000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 414000 415000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 415000 415000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -240 ) ( 12 0 )
        + PLACED ( 416500 415000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 725000 210000 ) ( 825000 215000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 380000 ) ( 840000 * )
      NEW M7 544 + SHAPE STRIPE ( 2000 0 ) ( * 415000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 1500 ) ( 840000 * )
      NEW M9 1600 + SHAPE STRIPE ( 1500 0 ) ( * 415000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 380270 ) ( 840000 * )
      NEW M7 544 + SHAPE STRIPE ( 3000 0 ) ( * 415000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 4500 ) ( 840000 * ) ;
END SPECIALNETS
NETS 23 ;
    - clk ( PIN clk ) ( gate CLK ) ( flop_5 CLK ) ( u_engine0 clk ) ( u_engine1 clk ) ( u_engine2 clk ) ( u_engine3 clk ) + USE SIGNAL ;
    - gated_clk ( gate GCLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( flop_3 CLK ) ( flop_4 CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_5 SE ) ( u_engine0 scan_en ) ( u_engine1 scan_en ) ( u_engine2 scan_en ) ( u_engine3 scan_en ) + USE SIGNAL ;
    - tie_high ( tie H ) ( flop_4 SE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( flop_5 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_engine0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_engine2 scan_in[0] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_engine1 scan_in[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_engine3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_engine0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_engine1 scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_out[2] ( u_engine2 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - engine3_scan_out ( u_engine3 scan_out[0] ) ( out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( in_buffer_4 A ) + USE SIGNAL ;
    - chain_4_head ( in_buffer_4 Y ) ( flop_1 SI ) + USE SIGNAL ;
    - flop_1_q ( flop_1 QN ) ( flop_2 SI ) + USE SIGNAL ;
    - scan_out[4] ( flop_2 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_3 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_5 SI ) + USE SIGNAL ;
    - scan_out[6] ( flop_5 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
END NETS
END DESIGN
