VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN branch_stub_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - n2 ( a Q ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 3000 )
      NEW Metal1 ( 1000 1000 ) Via1_XX
      NEW Metal2 ( 1000 3000 ) Via2_YX
      NEW Metal3 ( 1000 3000 ) Via3_XY
      NEW Metal4 ( 1000 3000 ) ( * 8000 )
      NEW Metal3 ( 1000 3000 ) ( 6000 * )
      NEW Metal3 ( 6000 3000 ) Via2_YX
      NEW Metal2 ( 6000 3000 ) Via1_XX ;
END NETS
END DESIGN
