# ---------------------------------------------------------------------------
# eco_wiring_unread_keyword.def : net with a property the query skips
# ---------------------------------------------------------------------------
# expect: + SOURCE is not read
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2981760 1988280 ) ;
NETS 1 ;
    - _019483_ ( _089111_ Y ) ( _089115_ A ) + USE SIGNAL + SOURCE TIMING
      + ROUTED Metal2 ( 1757760 674100 ) ( * 675360 )
      NEW Metal1 ( 1757760 674100 ) Via1_XY ;
END NETS
END DESIGN
