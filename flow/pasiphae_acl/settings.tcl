set design_name pasiphae_acl
set thread_count 4

# inputs and results
set netlist [expr {[info exists ::env(TOP_NETLIST)] ? $::env(TOP_NETLIST) : "build/synth/pasiphae_acl/synth.v"}]
set func_sdc [expr {[info exists ::env(TOP_SDC)] ? $::env(TOP_SDC) : "constraints/pasiphae_acl.func.sdc"}]
set partition_lef [expr {[info exists ::env(PARTITION_LEF)] ? $::env(PARTITION_LEF) : "build/pnr/set_engine/set_engine.lef"}]
set partition_lib [expr {[info exists ::env(PARTITION_LIB)] ? $::env(PARTITION_LIB) : ""}]
set result_dir [expr {[info exists ::env(TOP_RESULTS)] ? $::env(TOP_RESULTS) : "build/pnr/pasiphae_acl"}]
set views_dir build/views
set timing_corner SS
set ::env(TIMING_CORNER) $timing_corner

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# scan
# Eight core_clk chains start in the top and run on through the three
# partitions of their row, and one cfg_clk chain holds the register bridge's
# cfg_clk side. Synchronizer stages stay off the chains.
set scan_enable scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_core_chains 8
set scan_cfg_in scan_in_cfg
set scan_cfg_out scan_out_cfg
set scan_skip_patterns {*_sync.stage_*}
set scan_band_height 10.0

# clock tree
set route_thread_count 8
set clock_ports {core_clk cfg_clk}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_max_skew 20
set clock_sink_slew 38
set trunk_layers {M6 M7}
set trunk_rule clock_trunk
set hold_margin 8
set setup_margin 5
# The repair rounds on the extracted routes aim higher: sign-off's own
# extraction read a 213 um column-to-column path of twelve buffers 10.5 ps
# slower than the flow's extraction did (+9.1 ps in the flow, -1.4 ps at
# sign-off, pasiphae_acl-route-3).
set eco_setup_margin 15
# The static timer reads the slews before and after them (tools/eco_hooks.tcl):
# the buffers of data pins within the margin of the limit are sized up
# (pasiphae_acl-route-8), and so are those of clock-path pins within theirs;
# where a clock wire adds clock_wire_share ps or more, the tree buffer that
# it feeds moves clock_move_share of the way toward its driver if its own
# loads read clock_move_room ps or less, and any other load gets a
# repeater, the clock tree's largest buffer.
set slew_margin 3
set clock_slew_margin 1
set clock_wire_share 15
set clock_move_share 0.3
set clock_move_room 25
set clock_repeater BUFx12f_ASAP7_75t_SL
set slew_rounds 4

# placement
# The fill of the update engine's window, the most that the dependent
# array's window may have, the strip along each row of partitions that they
# leave free, and the least width of a column's window over its partition
# pins.
set tall_fill 0.6
set tall_fill_limit 0.7
set pin_strip [expr {[info exists ::env(PIN_STRIP)] ? $::env(PIN_STRIP) : 6.0}]
set column_window 40.0

# partition clock pins, hung on the built tree
set partition_clock_buffer BUFx12f_ASAP7_75t_SL
set partition_clock_segment 50.0
set register_delay_step 20.0
set register_delay_limit 12
set register_delay_spacing 2.16
