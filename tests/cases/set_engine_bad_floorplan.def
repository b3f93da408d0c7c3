VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN set_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 203040 146880 ) ;
ROW ROW_0 asap7sc7p5t 34398 270 FS DO 2690 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 16902 60000 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - lane_slice\[0\].u_lane.rule_bank\[0\].u_low.u_macro fakeram_256x128 + FIXED ( 108 58320 ) N ;
    - lane_slice\[0\].u_lane.rule_bank\[0\].u_high.u_macro fakeram_256x128 + FIXED ( 36774 58320 ) N ;
    - lane_slice\[0\].u_lane.rule_bank\[1\].u_low.u_macro fakeram_256x128 + FIXED ( 53514 58320 ) FN ;
    - lane_slice\[0\].u_lane.rule_bank\[1\].u_high.u_macro fakeram_256x128 + FIXED ( 90180 58320 ) N ;
    - lane_slice\[1\].u_lane.rule_bank\[0\].u_low.u_macro fakeram_256x128 + FIXED ( 106920 58320 ) FN ;
    - lane_slice\[1\].u_lane.rule_bank\[0\].u_high.u_macro fakeram_256x128 + FIXED ( 143640 58320 ) N ;
    - lane_slice\[1\].u_lane.rule_bank\[1\].u_low.u_macro fakeram_256x128 + FIXED ( 160380 58320 ) FN ;
    - lane_slice\[1\].u_lane.rule_bank\[1\].u_high.u_macro fakeram_256x128 + FIXED ( 197100 58320 ) N ;
    - lane_slice\[0\].u_lane.u_tree.u_macro fakeram7_64x256 + FIXED ( 108 2160 ) FN ;
    - lane_slice\[1\].u_lane.u_tree.u_macro fakeram7_64x256 + FIXED ( 40000 2160 ) N ;
    - u_config.field_q_reg_0_ SDFHx1_ASAP7_75t_R + PLACED ( 17010 60210 ) N ;
    - u_config.field_q_reg_1_ DFFHQNx1_ASAP7_75t_R + PLACED ( 100008 30240 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 34398 270 ) FS ;
END COMPONENTS
PINS 11 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100008 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 100104 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60108 42 ) N ;
    - scan_out[1] + NET net_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80108 42 ) N ;
    - key_tuple[0] + NET key_tuple[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 50012 144678 ) N ;
    - key_tuple[1] + NET key_tuple[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 150012 42 ) N ;
    - res_hit[0] + NET res_hit[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 70012 42 ) N ;
    - res_hit[1] + NET res_hit[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 140012 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -107028 -144 ) ( 107028 144 )
        + PLACED ( 107136 5400 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M1 ( -107028 -9 ) ( 107028 9 )
        + PLACED ( 107136 270 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_config.field_q_reg_0_ CLK ) ( u_config.field_q_reg_1_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_config.field_q_reg_0_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_config.field_q_reg_0_ SI ) + USE SIGNAL ;
    - net_q ( u_config.field_q_reg_0_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
