# =============================================================================
# band_over.def : macro over a band too narrow for its crossings
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crossing_band ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 22600 ) ;
TRACKS X 12 DO 625 STEP 48 LAYER M5 ;
TRACKS Y 16 DO 468 STEP 64 LAYER M6 ;
TRACKS Y 12 DO 625 STEP 48 LAYER M4 ;
TRACKS X 9 DO 833 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 833 STEP 36 LAYER M2 ;
COMPONENTS 1 ;
    - u_tag_0.u_macro fakeram7_128x64 + FIXED ( 12000 1000 ) N ;
END COMPONENTS
PINS 65 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10572 42 ) N ;
    - req_wdata[0] + NET req_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1020 42 ) N ;
    - req_wdata[1] + NET req_wdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1164 42 ) N ;
    - req_wdata[2] + NET req_wdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1308 42 ) N ;
    - req_wdata[3] + NET req_wdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1452 42 ) N ;
    - req_wdata[4] + NET req_wdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1596 42 ) N ;
    - req_wdata[5] + NET req_wdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1740 42 ) N ;
    - req_wdata[6] + NET req_wdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 1884 42 ) N ;
    - req_wdata[7] + NET req_wdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2028 42 ) N ;
    - req_wdata[8] + NET req_wdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2172 42 ) N ;
    - req_wdata[9] + NET req_wdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2316 42 ) N ;
    - req_wdata[10] + NET req_wdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2460 42 ) N ;
    - req_wdata[11] + NET req_wdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2604 42 ) N ;
    - req_wdata[12] + NET req_wdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2748 42 ) N ;
    - req_wdata[13] + NET req_wdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 2892 42 ) N ;
    - req_wdata[14] + NET req_wdata[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3036 42 ) N ;
    - req_wdata[15] + NET req_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3180 42 ) N ;
    - req_wdata[16] + NET req_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3324 42 ) N ;
    - req_wdata[17] + NET req_wdata[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3468 42 ) N ;
    - req_wdata[18] + NET req_wdata[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3612 42 ) N ;
    - req_wdata[19] + NET req_wdata[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3756 42 ) N ;
    - req_wdata[20] + NET req_wdata[20] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 3900 42 ) N ;
    - req_wdata[21] + NET req_wdata[21] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4044 42 ) N ;
    - req_wdata[22] + NET req_wdata[22] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4188 42 ) N ;
    - req_wdata[23] + NET req_wdata[23] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4332 42 ) N ;
    - req_wdata[24] + NET req_wdata[24] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4476 42 ) N ;
    - req_wdata[25] + NET req_wdata[25] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4620 42 ) N ;
    - req_wdata[26] + NET req_wdata[26] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4764 42 ) N ;
    - req_wdata[27] + NET req_wdata[27] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 4908 42 ) N ;
    - req_wdata[28] + NET req_wdata[28] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5052 42 ) N ;
    - req_wdata[29] + NET req_wdata[29] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5196 42 ) N ;
    - req_wdata[30] + NET req_wdata[30] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5340 42 ) N ;
    - req_wdata[31] + NET req_wdata[31] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5484 42 ) N ;
    - req_wdata[32] + NET req_wdata[32] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5628 42 ) N ;
    - req_wdata[33] + NET req_wdata[33] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5772 42 ) N ;
    - req_wdata[34] + NET req_wdata[34] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 5916 42 ) N ;
    - req_wdata[35] + NET req_wdata[35] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6060 42 ) N ;
    - req_wdata[36] + NET req_wdata[36] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6204 42 ) N ;
    - req_wdata[37] + NET req_wdata[37] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6348 42 ) N ;
    - req_wdata[38] + NET req_wdata[38] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6492 42 ) N ;
    - req_wdata[39] + NET req_wdata[39] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6636 42 ) N ;
    - req_wdata[40] + NET req_wdata[40] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6780 42 ) N ;
    - req_wdata[41] + NET req_wdata[41] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 6924 42 ) N ;
    - req_wdata[42] + NET req_wdata[42] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7068 42 ) N ;
    - req_wdata[43] + NET req_wdata[43] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7212 42 ) N ;
    - req_wdata[44] + NET req_wdata[44] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7356 42 ) N ;
    - req_wdata[45] + NET req_wdata[45] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7500 42 ) N ;
    - req_wdata[46] + NET req_wdata[46] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7644 42 ) N ;
    - req_wdata[47] + NET req_wdata[47] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7788 42 ) N ;
    - req_wdata[48] + NET req_wdata[48] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 7932 42 ) N ;
    - req_wdata[49] + NET req_wdata[49] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8076 42 ) N ;
    - req_wdata[50] + NET req_wdata[50] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8220 42 ) N ;
    - req_wdata[51] + NET req_wdata[51] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8364 42 ) N ;
    - req_wdata[52] + NET req_wdata[52] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8508 42 ) N ;
    - req_wdata[53] + NET req_wdata[53] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8652 42 ) N ;
    - req_wdata[54] + NET req_wdata[54] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8796 42 ) N ;
    - req_wdata[55] + NET req_wdata[55] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 8940 42 ) N ;
    - req_wdata[56] + NET req_wdata[56] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9084 42 ) N ;
    - req_wdata[57] + NET req_wdata[57] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9228 42 ) N ;
    - req_wdata[58] + NET req_wdata[58] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9372 42 ) N ;
    - req_wdata[59] + NET req_wdata[59] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9516 42 ) N ;
    - req_wdata[60] + NET req_wdata[60] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9660 42 ) N ;
    - req_wdata[61] + NET req_wdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9804 42 ) N ;
    - req_wdata[62] + NET req_wdata[62] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 9948 42 ) N ;
    - req_wdata[63] + NET req_wdata[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10092 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M6 RECT ( 0 0 ) ( 30000 22600 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 30000 0 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 0 540 ) ( 12000 540 ) ;
END SPECIALNETS
NETS 65 ;
    - clk ( PIN clk ) ( u_tag_0.u_macro clk ) + USE SIGNAL ;
    - req_wdata[0] ( PIN req_wdata[0] ) ( u_tag_0.u_macro wd_in[0] ) + USE SIGNAL ;
    - req_wdata[1] ( PIN req_wdata[1] ) ( u_tag_0.u_macro wd_in[1] ) + USE SIGNAL ;
    - req_wdata[2] ( PIN req_wdata[2] ) ( u_tag_0.u_macro wd_in[2] ) + USE SIGNAL ;
    - req_wdata[3] ( PIN req_wdata[3] ) ( u_tag_0.u_macro wd_in[3] ) + USE SIGNAL ;
    - req_wdata[4] ( PIN req_wdata[4] ) ( u_tag_0.u_macro wd_in[4] ) + USE SIGNAL ;
    - req_wdata[5] ( PIN req_wdata[5] ) ( u_tag_0.u_macro wd_in[5] ) + USE SIGNAL ;
    - req_wdata[6] ( PIN req_wdata[6] ) ( u_tag_0.u_macro wd_in[6] ) + USE SIGNAL ;
    - req_wdata[7] ( PIN req_wdata[7] ) ( u_tag_0.u_macro wd_in[7] ) + USE SIGNAL ;
    - req_wdata[8] ( PIN req_wdata[8] ) ( u_tag_0.u_macro wd_in[8] ) + USE SIGNAL ;
    - req_wdata[9] ( PIN req_wdata[9] ) ( u_tag_0.u_macro wd_in[9] ) + USE SIGNAL ;
    - req_wdata[10] ( PIN req_wdata[10] ) ( u_tag_0.u_macro wd_in[10] ) + USE SIGNAL ;
    - req_wdata[11] ( PIN req_wdata[11] ) ( u_tag_0.u_macro wd_in[11] ) + USE SIGNAL ;
    - req_wdata[12] ( PIN req_wdata[12] ) ( u_tag_0.u_macro wd_in[12] ) + USE SIGNAL ;
    - req_wdata[13] ( PIN req_wdata[13] ) ( u_tag_0.u_macro wd_in[13] ) + USE SIGNAL ;
    - req_wdata[14] ( PIN req_wdata[14] ) ( u_tag_0.u_macro wd_in[14] ) + USE SIGNAL ;
    - req_wdata[15] ( PIN req_wdata[15] ) ( u_tag_0.u_macro wd_in[15] ) + USE SIGNAL ;
    - req_wdata[16] ( PIN req_wdata[16] ) ( u_tag_0.u_macro wd_in[16] ) + USE SIGNAL ;
    - req_wdata[17] ( PIN req_wdata[17] ) ( u_tag_0.u_macro wd_in[17] ) + USE SIGNAL ;
    - req_wdata[18] ( PIN req_wdata[18] ) ( u_tag_0.u_macro wd_in[18] ) + USE SIGNAL ;
    - req_wdata[19] ( PIN req_wdata[19] ) ( u_tag_0.u_macro wd_in[19] ) + USE SIGNAL ;
    - req_wdata[20] ( PIN req_wdata[20] ) ( u_tag_0.u_macro wd_in[20] ) + USE SIGNAL ;
    - req_wdata[21] ( PIN req_wdata[21] ) ( u_tag_0.u_macro wd_in[21] ) + USE SIGNAL ;
    - req_wdata[22] ( PIN req_wdata[22] ) ( u_tag_0.u_macro wd_in[22] ) + USE SIGNAL ;
    - req_wdata[23] ( PIN req_wdata[23] ) ( u_tag_0.u_macro wd_in[23] ) + USE SIGNAL ;
    - req_wdata[24] ( PIN req_wdata[24] ) ( u_tag_0.u_macro wd_in[24] ) + USE SIGNAL ;
    - req_wdata[25] ( PIN req_wdata[25] ) ( u_tag_0.u_macro wd_in[25] ) + USE SIGNAL ;
    - req_wdata[26] ( PIN req_wdata[26] ) ( u_tag_0.u_macro wd_in[26] ) + USE SIGNAL ;
    - req_wdata[27] ( PIN req_wdata[27] ) ( u_tag_0.u_macro wd_in[27] ) + USE SIGNAL ;
    - req_wdata[28] ( PIN req_wdata[28] ) ( u_tag_0.u_macro wd_in[28] ) + USE SIGNAL ;
    - req_wdata[29] ( PIN req_wdata[29] ) ( u_tag_0.u_macro wd_in[29] ) + USE SIGNAL ;
    - req_wdata[30] ( PIN req_wdata[30] ) ( u_tag_0.u_macro wd_in[30] ) + USE SIGNAL ;
    - req_wdata[31] ( PIN req_wdata[31] ) ( u_tag_0.u_macro wd_in[31] ) + USE SIGNAL ;
    - req_wdata[32] ( PIN req_wdata[32] ) ( u_tag_0.u_macro wd_in[32] ) + USE SIGNAL ;
    - req_wdata[33] ( PIN req_wdata[33] ) ( u_tag_0.u_macro wd_in[33] ) + USE SIGNAL ;
    - req_wdata[34] ( PIN req_wdata[34] ) ( u_tag_0.u_macro wd_in[34] ) + USE SIGNAL ;
    - req_wdata[35] ( PIN req_wdata[35] ) ( u_tag_0.u_macro wd_in[35] ) + USE SIGNAL ;
    - req_wdata[36] ( PIN req_wdata[36] ) ( u_tag_0.u_macro wd_in[36] ) + USE SIGNAL ;
    - req_wdata[37] ( PIN req_wdata[37] ) ( u_tag_0.u_macro wd_in[37] ) + USE SIGNAL ;
    - req_wdata[38] ( PIN req_wdata[38] ) ( u_tag_0.u_macro wd_in[38] ) + USE SIGNAL ;
    - req_wdata[39] ( PIN req_wdata[39] ) ( u_tag_0.u_macro wd_in[39] ) + USE SIGNAL ;
    - req_wdata[40] ( PIN req_wdata[40] ) ( u_tag_0.u_macro wd_in[40] ) + USE SIGNAL ;
    - req_wdata[41] ( PIN req_wdata[41] ) ( u_tag_0.u_macro wd_in[41] ) + USE SIGNAL ;
    - req_wdata[42] ( PIN req_wdata[42] ) ( u_tag_0.u_macro wd_in[42] ) + USE SIGNAL ;
    - req_wdata[43] ( PIN req_wdata[43] ) ( u_tag_0.u_macro wd_in[43] ) + USE SIGNAL ;
    - req_wdata[44] ( PIN req_wdata[44] ) ( u_tag_0.u_macro wd_in[44] ) + USE SIGNAL ;
    - req_wdata[45] ( PIN req_wdata[45] ) ( u_tag_0.u_macro wd_in[45] ) + USE SIGNAL ;
    - req_wdata[46] ( PIN req_wdata[46] ) ( u_tag_0.u_macro wd_in[46] ) + USE SIGNAL ;
    - req_wdata[47] ( PIN req_wdata[47] ) ( u_tag_0.u_macro wd_in[47] ) + USE SIGNAL ;
    - req_wdata[48] ( PIN req_wdata[48] ) ( u_tag_0.u_macro wd_in[48] ) + USE SIGNAL ;
    - req_wdata[49] ( PIN req_wdata[49] ) ( u_tag_0.u_macro wd_in[49] ) + USE SIGNAL ;
    - req_wdata[50] ( PIN req_wdata[50] ) ( u_tag_0.u_macro wd_in[50] ) + USE SIGNAL ;
    - req_wdata[51] ( PIN req_wdata[51] ) ( u_tag_0.u_macro wd_in[51] ) + USE SIGNAL ;
    - req_wdata[52] ( PIN req_wdata[52] ) ( u_tag_0.u_macro wd_in[52] ) + USE SIGNAL ;
    - req_wdata[53] ( PIN req_wdata[53] ) ( u_tag_0.u_macro wd_in[53] ) + USE SIGNAL ;
    - req_wdata[54] ( PIN req_wdata[54] ) ( u_tag_0.u_macro wd_in[54] ) + USE SIGNAL ;
    - req_wdata[55] ( PIN req_wdata[55] ) ( u_tag_0.u_macro wd_in[55] ) + USE SIGNAL ;
    - req_wdata[56] ( PIN req_wdata[56] ) ( u_tag_0.u_macro wd_in[56] ) + USE SIGNAL ;
    - req_wdata[57] ( PIN req_wdata[57] ) ( u_tag_0.u_macro wd_in[57] ) + USE SIGNAL ;
    - req_wdata[58] ( PIN req_wdata[58] ) ( u_tag_0.u_macro wd_in[58] ) + USE SIGNAL ;
    - req_wdata[59] ( PIN req_wdata[59] ) ( u_tag_0.u_macro wd_in[59] ) + USE SIGNAL ;
    - req_wdata[60] ( PIN req_wdata[60] ) ( u_tag_0.u_macro wd_in[60] ) + USE SIGNAL ;
    - req_wdata[61] ( PIN req_wdata[61] ) ( u_tag_0.u_macro wd_in[61] ) + USE SIGNAL ;
    - req_wdata[62] ( PIN req_wdata[62] ) ( u_tag_0.u_macro wd_in[62] ) + USE SIGNAL ;
    - req_wdata[63] ( PIN req_wdata[63] ) ( u_tag_0.u_macro wd_in[63] ) + USE SIGNAL ;
END NETS
END DESIGN
