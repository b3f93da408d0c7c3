VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN set_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 28 ;
    - clkbuf_0_core_clk BUFx4_ASAP7_75t_R + PLACED ( 10044 2430 ) N ;
    - clkbuf_1_core_clk BUFx4_ASAP7_75t_R + PLACED ( 2052 2430 ) N ;
    - clkbuf_2_core_clk BUFx4_ASAP7_75t_R + PLACED ( 16038 2430 ) N ;
    - clkbuf_3_core_clk BUFx4_ASAP7_75t_R + PLACED ( 12042 4860 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_R + PLACED ( 8046 4860 ) N ;
    - lane_q_reg_0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - lane_q_reg_1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3024 540 ) N ;
    - lane_q_reg_2_ DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 540 ) N ;
    - lane_q_reg_3_ DFFHQNx1_ASAP7_75t_R + PLACED ( 7020 540 ) N ;
    - hold_reg_q DFFHQNx1_ASAP7_75t_R + PLACED ( 9018 540 ) N ;
    - hold101 HB1xp67_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
    - hold102 HB1xp67_ASAP7_75t_R + PLACED ( 2052 1080 ) N ;
    - hold103 HB1xp67_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - hold104 HB1xp67_ASAP7_75t_R + PLACED ( 4050 1080 ) N ;
    - hold105 HB1xp67_ASAP7_75t_R + PLACED ( 5022 1080 ) N ;
    - hold106 HB1xp67_ASAP7_75t_R + PLACED ( 6048 1080 ) N ;
    - rebuffer7 BUFx2_ASAP7_75t_SL + PLACED ( 1026 1620 ) N ;
    - rebuffer8 BUFx2_ASAP7_75t_SL + PLACED ( 2052 1620 ) N ;
    - rebuffer9 BUFx2_ASAP7_75t_SL + PLACED ( 3024 1620 ) N ;
    - rebuffer10 BUFx2_ASAP7_75t_SL + PLACED ( 4050 1620 ) N ;
    - rebuffer11 BUFx2_ASAP7_75t_SL + PLACED ( 5022 1620 ) N ;
    - rebuffer12 BUFx2_ASAP7_75t_SL + PLACED ( 6048 1620 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 7020 1620 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 8046 1620 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 108 540 ) N ;
    - TAP_TAPCELL_ROW_1_2 TAPCELL_ASAP7_75t_R + FIXED ( 108 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 9018 1620 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + PLACED ( 9126 1620 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
