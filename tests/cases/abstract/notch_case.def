VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN notch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 16000 ) ( 10000 16000 ) ( 10000 8000 ) ( 20000 8000 ) ( 20000 0 ) ;
END DESIGN
