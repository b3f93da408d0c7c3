VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN set_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4752 2000 ) ;
COMPONENTS 14 ;
    - reg_0 DFFHQNx1_ASAP7_75t_R ;
    - reg_1 DFFHQNx1_ASAP7_75t_R ;
    - reg_2 DFFHQNx1_ASAP7_75t_R ;
    - reg_3 DFFHQNx1_ASAP7_75t_R ;
    - reg_4 DFFHQNx1_ASAP7_75t_R ;
    - reg_5 DFFHQNx1_ASAP7_75t_R ;
    - reg_6 DFFHQNx1_ASAP7_75t_R ;
    - reg_7 DFFHQNx1_ASAP7_75t_R ;
    - reg_8 DFFHQNx1_ASAP7_75t_R ;
    - reg_9 DFFHQNx1_ASAP7_75t_R ;
    - _11_ BUFx4_ASAP7_75t_R ;
    - _12_ BUFx4_ASAP7_75t_R ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 108 270 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 216 270 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
