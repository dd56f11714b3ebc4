VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rules_bad_empty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80160 40320 ) ;
ROW ROW_0 CoreSite 4800 7560 N DO 147 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
- latch_c sg13g2_dlhq_1 + PLACED ( 40320 7560 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal4 ( -100 -500 ) ( 100 500 ) + PLACED ( 42000 39820 ) N ;
END PINS
NETS 1 ;
- clk ( PIN clk ) ( latch_c GATE ) + USE CLOCK
  + ROUTED Metal4 ( 42000 39820 ) ( * 10000 ) ;
END NETS
END DESIGN
