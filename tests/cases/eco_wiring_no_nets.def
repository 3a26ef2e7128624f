# ---------------------------------------------------------------------------
# eco_wiring_no_nets.def : routed DEF cut before its NETS section
# ---------------------------------------------------------------------------
# expect: no NETS section
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2981760 1988280 ) ;
COMPONENTS 1 ;
    - _089115_ sg13g2_nand4_1 + PLACED ( 1757760 674100 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
END DESIGN
