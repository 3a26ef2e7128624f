# ---------------------------------------------------------------------------
# eco_wiring_count.def : NETS declares more nets than it holds
# ---------------------------------------------------------------------------
# expect: NETS declares 2 nets, 1 were read
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2981760 1988280 ) ;
NETS 2 ;
    - _019483_ ( _089111_ Y ) ( _089115_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 1757760 674100 ) ( * 675360 )
      NEW Metal1 ( 1757760 674100 ) Via1_XY ;
END NETS
END DESIGN
