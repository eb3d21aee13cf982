VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tilapia_ldu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 425700 349920 ) ;
COMPONENTS 4 ;
    - u_bank0 ldu_bank + FIXED ( 0 214920 ) N ;
    - u_bank1 ldu_bank + FIXED ( 217824 214920 ) N ;
    - u_bank2 ldu_bank + FIXED ( 0 0 ) FS ;
    - u_bank3 ldu_bank + FIXED ( 219852 0 ) FS ;
END COMPONENTS
END DESIGN
