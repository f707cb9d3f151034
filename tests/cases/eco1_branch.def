VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN branch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - n1 ( d Q ) ( g A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( * 5000 )
      NEW Metal3 ( 1000 5000 ) ( 5000 * )
      NEW Metal5 ( 5000 5000 ) ( 7000 * )
      NEW Metal3 ( 7000 5000 ) ( 9000 * )
      NEW Metal2 ( 9000 5000 ) ( * 1000 )
      NEW Metal1 ( 1000 1000 ) Via1_XX
      NEW Metal2 ( 1000 5000 ) Via2_YX
      NEW Metal3 ( 5000 5000 ) Via3_XY
      NEW Metal4 ( 5000 5000 ) Via4_YX
      NEW Metal4 ( 7000 5000 ) Via4_YX
      NEW Metal3 ( 7000 5000 ) Via3_XY
      NEW Metal2 ( 9000 5000 ) Via2_YX
      NEW Metal1 ( 9000 1000 ) Via1_XX
      NEW Metal2 ( 9000 1000 ) RECT ( -100 0 100 155 ) ;
END NETS
END DESIGN
