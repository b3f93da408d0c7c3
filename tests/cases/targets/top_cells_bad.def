VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasiphae_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 170000 ) ;
COMPONENTS 6 ;
    - u_set_0 set_engine + FIXED ( 0 120000 ) N ;
    - u_set_1 set_engine + FIXED ( 110000 120000 ) N ;
    - u_set_2 set_engine + FIXED ( 220000 120000 ) N ;
    - u_set_3 set_engine + FIXED ( 0 0 ) FS ;
    - u_set_4 set_engine + FIXED ( 110000 0 ) FS ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 100000 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10100 42 ) N ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20100 42 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( reg_0 CLK ) ( u_set_0 core_clk ) + USE CLOCK ;
    - cfg_clk ( PIN cfg_clk ) + USE CLOCK ;
END NETS
END DESIGN
