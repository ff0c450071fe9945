VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stream_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2160 ) ;
COMPONENTS 2 ;
    - known INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - unknown INVx9_MISSING + PLACED ( 1080 540 ) N ;
END COMPONENTS
END DESIGN
