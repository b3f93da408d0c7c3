set design_name set_engine
set lanes 2
set thread_count 4

# inputs and results
set netlist [expr {[info exists ::env(SET_ENGINE_NETLIST)] ? $::env(SET_ENGINE_NETLIST) : "build/synth/set_engine/synth.v"}]
set func_sdc [expr {[info exists ::env(SET_ENGINE_SDC)] ? $::env(SET_ENGINE_SDC) : "constraints/set_engine.func.sdc"}]
set result_dir [expr {[info exists ::env(SET_ENGINE_RESULTS)] ? $::env(SET_ENGINE_RESULTS) : "build/pnr/set_engine"}]
set views_dir build/views
set timing_corner SS

# floorplan
set die_width 200.88
set die_height 146.88
set core_margin_x 0.108
set core_margin_y 0.270
set target_utilization 66.0
set rule_macro fakeram_256x128
set tree_macro fakeram7_64x256
# lane, bank and half of a macro, from its instance name
set macro_lane_pattern {lane_slice\W*([0-9]+)}
set macro_bank_pattern {rule_bank\W*([0-9]+)}
set macro_high_pattern {\Wu_high\W}
set macro_halo 1.0
set macro_gap 0.024
set mouth_depth 6.0
set mouth_density 50
set min_row_width 14.0
# macro origins sit on the rows and on the M4 tracks that their pins use
set macro_step_x 0.054
set macro_step_y 2.16

# taps
set tap_distance 25.0

# pins
set pin_hor_layer M4
set pin_ver_layer M5
set pin_corner_margin 2.0
set lane_buses {key_valid key_tuple res_hit res_error res_leaf res_priority res_action}
set lane_event_buses {event_corrected event_fatal}

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m6_width 0.288
set strap_m5_pitch 2.16
set strap_m6_pitch 4.32
set supply_pin_layer M6
set ir_input_activity 0.2
set ir_macro_power {fakeram_256x128 3.0e-3 fakeram7_64x256 2.0e-3}

# routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# scan
set scan_chain_count 4
set scan_clock core_clk
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}
# a synchronizer's first stage may go metastable, so it stays off the chains
set scan_skip_patterns {*stage_first*}
set scan_band_height 10.0

# placement
set place_density 0.60
# repairs keep to the cells that synthesis may use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DHL* DLL* ICG*}

# clock tree
set route_thread_count 8
set clock_port core_clk
set clock_gate_cell ICGx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 20
set clock_sink_slew 38
set trunk_layers {M5 M6}
set trunk_rule clock_trunk

# SRAM clocks
# The advance over the mean register arrival at SS is derived in doc/plan.rst.
# Delays are in ps and lengths in um, the buffer and wire figures serving
# only to pick the tap.
set sram_clock_advance 60
set sram_tap_buffer BUFx6f_ASAP7_75t_SL
set sram_pin_buffer BUFx12f_ASAP7_75t_SL
set sram_segment 40.0
set sram_reach 160.0
set sram_per_net 2
set sram_tap_slew 30.0
set sram_buffer_delay 18.0
set sram_wire_delay 0.1
set sram_buffer_gap 3.0

# repairs after the tree and at global route
set setup_margin 5
set hold_margin 8

# slew rounds on the routed design (tools/eco_hooks.tcl): margins below the
# SDC's data and clock-path limits, in ps, as the static timer reads the
# extracted routes; the growth along a clock wire, in ps, from which a tree
# buffer moves toward its driver, or a repeater goes in, rather than the
# driver growing; the share of the way that the buffer moves, and the
# slowest slew of its own loads, in ps, with which it still may; the
# repeater, the clock tree's largest buffer
set slew_margin 3
set clock_slew_margin 1
set clock_wire_share 15
set clock_move_share 0.3
set clock_move_room 25
set clock_repeater BUFx12f_ASAP7_75t_SL
set slew_rounds 4
