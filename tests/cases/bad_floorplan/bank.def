# =============================================================================
# bank.def : bank layout that breaks the floorplan and scan targets
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 20000 270 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) FS ;
    - u_data_w0_lo.u_macro fakeram_256x128 + FIXED ( 0 16000 ) N ;
    - u_data_w0_hi.u_macro fakeram_256x128 + FIXED ( 43000 16000 ) N ;
    - u_check_w0.u_macro fakeram7_256x32 + FIXED ( 30000 50000 ) FN ;
    - stray_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 20108 270 ) FS ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 17000 16200 ) N ;
END COMPONENTS
PINS 2 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 30012 99900 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + PLACED ( 50012 100 ) N ;
END PINS
NETS 2 ;
    - req_valid ( PIN req_valid ) ( stray_flop D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( near_macro A ) + USE SIGNAL ;
END NETS
END DESIGN
