# Clock trunk with one tapered segment at default width on Metal3
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
NONDEFAULTRULES 1 ;
    - CLOCK_DOUBLE_WIDTH
      + LAYER Metal1 WIDTH 320 SPACING 360
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
      + LAYER TopMetal1 WIDTH 3280 SPACING 1640
      + LAYER TopMetal2 WIDTH 4000 SPACING 2000 ;
END NONDEFAULTRULES
COMPONENTS 4 ;
    - u_root sg13g2_buf_8 + PLACED ( 10080 30240 ) N ;
    - u_leaf sg13g2_buf_8 + PLACED ( 30240 30240 ) N ;
    - u_flop0 sg13g2_dfrbpq_1 + PLACED ( 45120 22680 ) N ;
    - u_flop1 sg13g2_dfrbpq_1 + PLACED ( 45120 37800 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 100 32000 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_root A ) + USE CLOCK + NONDEFAULTRULE CLOCK_DOUBLE_WIDTH
      + ROUTED Metal3 ( 100 32000 ) ( 11040 * ) Via2_XX
      NEW Metal2 ( 11040 32000 ) ( * 31960 ) ;
    - clk_trunk ( u_root X ) ( u_leaf A ) + USE CLOCK + NONDEFAULTRULE CLOCK_DOUBLE_WIDTH
      + ROUTED Metal2 ( 15360 31960 ) ( * 34000 ) Via2_XX
      NEW Metal3 ( 15360 34000 ) ( 25000 * )
      NEW Metal3 TAPER ( 25000 34000 ) ( 31200 * ) Via2_XX
      NEW Metal2 ( 31200 34000 ) ( * 31960 ) ;
    - clk_leaf ( u_leaf X ) ( u_flop0 CLK ) ( u_flop1 CLK ) + USE CLOCK
      + ROUTED Metal2 ( 35520 31960 ) ( * 40000 ) ;
END NETS
END DESIGN
