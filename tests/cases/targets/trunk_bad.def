VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN set_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
VIAS 1 ;
    - via56_wide
      + RECT M5 ( -12 -40 ) ( 12 40 )
      + RECT V5 ( -12 -16 ) ( 12 16 )
      + RECT M6 ( -40 -16 ) ( 40 16 ) ;
END VIAS
COMPONENTS 10 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 10000 9990 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2000 9990 ) N ;
    - clkbuf_leaf_1_core_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 30000 9990 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 20000 4860 ) N ;
    - clkbuf_gated BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 20000 2160 ) N ;
    - reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 12150 ) N ;
    - reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 29000 12150 ) N ;
    - reg_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 19000 540 ) N ;
    - reg_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 21500 540 ) N ;
    - enable_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 23000 4860 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10100 42 ) N ;
END PINS
NETS 8 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK
      + ROUTED M5 ( 10100 42 ) ( * 10100 ) VIA45 ( 10150 * ) VIA34
      NEW M3 ( 10150 10100 ) ( * 10130 ) VIA23
      NEW M2 ( 10150 10130 ) ( 10200 * ) VIA12 ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( clkbuf_leaf_0_core_clk A ) ( clkbuf_leaf_1_core_clk A )
      ( u_gate.u_icg CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M6 TAPER ( 2200 10100 ) ( 30200 * )
      NEW M5 ( 10300 10100 ) ( * 10150 ) via56_wide
      NEW M3 ( 20100 10100 ) ( * 5000 )
      NEW M4 ( 20100 5000 ) RECT ( -20 -12 20 12 )
      NEW M4 ( 20100 5000 ) ( 20150 * ) ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( reg_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 2100 10100 ) ( 1500 * ) ( * 12200 ) ;
    - clknet_leaf_1_core_clk ( clkbuf_leaf_1_core_clk Y ) ( reg_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 30100 10100 ) ( 29500 * ) ( * 12200 ) ;
    - gated_clk ( u_gate.u_icg GCLK ) ( clkbuf_gated A ) + USE CLOCK
      + ROUTED M5 ( 20500 5000 ) ( * 2300 ) ;
    - clknet_gated ( clkbuf_gated Y ) ( reg_2 CLK ) ( reg_3 CLK ) + USE CLOCK
      + ROUTED M2 ( 20300 2300 ) ( * 600 )
      NEW M2 ( 19500 600 ) ( 22000 * ) ;
    - enable ( enable_reg QN ) ( u_gate.u_icg ENA ) + USE SIGNAL
      + ROUTED M3 ( 23100 4900 ) ( 20300 * ) ;
    - data_0 ( reg_0 QN ) ( reg_1 D ) + USE SIGNAL
      + ROUTED M4 ( 1500 12200 ) ( 29500 * ) ;
END NETS
END DESIGN
