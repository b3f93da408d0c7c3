VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pasiphae_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 324000 170000 ) ;
COMPONENTS 6 ;
    - u_set_0 set_engine + FIXED ( 0 120000 ) N ;
    - u_set_1 set_engine + FIXED ( 110000 120000 ) N ;
    - u_set_2 set_engine + FIXED ( 224000 120000 ) N ;
    - u_set_3 set_engine + FIXED ( 0 0 ) FS ;
    - u_set_4 set_engine + FIXED ( 110000 0 ) FS ;
    - u_set_5 set_engine + FIXED ( 220000 0 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
