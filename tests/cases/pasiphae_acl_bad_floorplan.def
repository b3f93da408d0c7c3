VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasiphae_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 634316 358560 ) ;
COMPONENTS 8 ;
    - u_set_0 set_engine + FIRM ( 0 211680 ) N ;
    - u_set_1 set_engine + FIRM ( 218160 211680 ) N ;
    - u_set_2 set_engine + FIRM ( 431280 211680 ) N ;
    - u_set_3 set_engine + FIRM ( 0 0 ) FS ;
    - u_set_4 set_engine + FIRM ( 218160 0 ) N ;
    - u_set_5 set_engine + FIRM ( 431280 0 ) FS ;
    - in_spine BUFx2_ASAP7_75t_R + PLACED ( 100000 170000 ) N ;
    - under_partition BUFx2_ASAP7_75t_R + PLACED ( 100000 20000 ) N ;
END COMPONENTS
PINS 4 ;
    - key0_valid + NET key0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 200 )
        + PLACED ( 0 170000 ) E ;
    - key1_valid + NET key1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 100000 0 ) N ;
    - res0_valid + NET res0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 0 ) ( 20 200 )
        + PLACED ( 634316 170000 ) W ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 200 )
        + PLACED ( 208000 0 ) N ;
END PINS
NETS 4 ;
    - key0_valid ( PIN key0_valid ) ;
    - key1_valid ( PIN key1_valid ) ;
    - res0_valid ( PIN res0_valid ) ;
    - reg_req ( PIN reg_req ) ;
END NETS
END DESIGN
