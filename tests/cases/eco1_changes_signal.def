VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN changes_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 300 + SHAPE FOLLOWPIN ( 0 0 ) ( 10000 0 ) ;
END SPECIALNETS
NETS 2 ;
    - clknet_0_ev_clk ( a CLK ) ( b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 100 100 ) ( * 900 ) ;
    - n1 ( c Y ) ( d A ) + USE SIGNAL
      + ROUTED Metal2 ( 200 100 ) ( * 700 )
      NEW Metal3 ( 200 700 ) ( 600 * ) ;
END NETS
END DESIGN
