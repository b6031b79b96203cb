VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rze ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 285336 111240 ) ;
END DESIGN
