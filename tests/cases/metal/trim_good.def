VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8000 4000 ) ;
VIAS 0 ;
END VIAS
NETS 1 ;
    - tie ( t L ) ( k A ) ( f A ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M2 ( 3000 1000 ) ( 6000 * )
      NEW M1 ( 1000 1000 ) VIA12
      NEW M1 ( 3000 1000 ) VIA12
      NEW M1 ( 6000 1000 ) VIA12 ;
END NETS
END DESIGN
