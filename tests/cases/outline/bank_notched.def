VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldu_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 205848 0 ) ( 205848 100000 ) ( 150000 100000 ) ( 150000 135000 ) ( 0 135000 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
